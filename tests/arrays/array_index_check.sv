module array_index_check #(
  parameter string UNIT = "",
  parameter string ARRAY = "",
  parameter string KIND = "read",
  parameter int    USE_DELAY = 0
) (
  input logic       clk,
  input logic       reset_n,
  input logic [7:0] index,
  input int         entries,
  input logic       access,
  input logic       used
);

  bit     armed = 1'b0;
  longint accesses = 0;
  longint uses = 0;
  longint outside_used = 0;
  longint outside_unused = 0;
  longint unknown_used = 0;
  longint unknown_unused = 0;
  int     highest = -1;

  bit     pending = 1'b0;
  bit     pending_outside;
  bit     pending_unknown;

  function automatic void count(input bit outside, input bit unknown, input bit taken);
    uses += taken;
    if (taken) begin
      outside_used += outside;
      unknown_used += unknown;
    end else begin
      outside_unused += outside;
      unknown_unused += unknown;
    end
  endfunction

  // Counting starts after the first edge that sees the reset, so that only states reached from
  // reset count. A read that a register holds first is judged used by the next cycle's use.
  always @(posedge clk) begin
    bit unknown;
    bit outside;
    if (USE_DELAY != 0 && pending) begin
      count(pending_outside, pending_unknown, used === 1'b1);
      pending = 1'b0;
    end
    if (armed && access !== 1'b0) begin
      unknown = $isunknown(index) || access !== 1'b1;
      outside = !unknown && int'(index) >= entries;
      accesses++;
      if (!unknown && int'(index) > highest) begin
        highest = int'(index);
      end
      if (USE_DELAY == 0) begin
        count(outside, unknown, used === 1'b1);
      end else begin
        pending = 1'b1;
        pending_outside = outside;
        pending_unknown = unknown;
      end
    end
    if (reset_n === 1'b0) begin
      armed = 1'b1;
    end
  end

  final begin
    $display("ARRAY_INDEX %m %s %s %s entries %0d accesses %0d used %0d highest %0d outside_used %0d outside_unused %0d unknown_used %0d unknown_unused %0d",
             UNIT, ARRAY, KIND, entries, accesses, uses, highest, outside_used, outside_unused, unknown_used, unknown_unused);
  end

endmodule

// ring request queues, 19 entries behind the head register
bind pewter_ring_queue array_index_check #(.UNIT("pewter_ring_queue"), .ARRAY("entry"), .KIND("read")) u_entry_read (
  .clk (clk), .reset_n (rst_n), .index (read_pointer), .entries ($size(entry)), .access (1'b1), .used (entry_pop)
);

bind pewter_ring_queue array_index_check #(.UNIT("pewter_ring_queue"), .ARRAY("entry"), .KIND("write")) u_entry_write (
  .clk (clk), .reset_n (rst_n), .index (write_pointer), .entries ($size(entry)), .access (entry_push), .used (entry_push)
);

// result stage queue, 6 entries beside the skid entry and the output register
bind pewter_result_stage array_index_check #(.UNIT("pewter_result_stage"), .ARRAY("entry"), .KIND("read")) u_entry_read (
  .clk (clk), .reset_n (rst_n), .index (read_pointer), .entries ($size(entry)), .access (1'b1), .used (entry_pop)
);

bind pewter_result_stage array_index_check #(.UNIT("pewter_result_stage"), .ARRAY("entry"), .KIND("write")) u_entry_write (
  .clk (clk), .reset_n (rst_n), .index (write_pointer), .entries ($size(entry)), .access (entry_push), .used (entry_push)
);

// lane return buffers, RETURN_DEPTH entries
bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_data"), .KIND("read")) u_data_read (
  .clk (clk), .reset_n (rst_n), .index (read_pointer), .entries ($size(entry_data)), .access (1'b1), .used (pop)
);

bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_last"), .KIND("read")) u_last_read (
  .clk (clk), .reset_n (rst_n), .index (read_pointer), .entries ($size(entry_last)), .access (1'b1), .used (pop)
);

bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_single"), .KIND("read")) u_single_read (
  .clk (clk), .reset_n (rst_n), .index (read_pointer), .entries ($size(entry_single)), .access (1'b1), .used (pop)
);

bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_data"), .KIND("write")) u_data_write (
  .clk (clk), .reset_n (rst_n), .index (write_pointer), .entries ($size(entry_data)), .access (response_valid),
  .used (response_valid)
);

bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_last"), .KIND("write")) u_last_write (
  .clk (clk), .reset_n (rst_n), .index (issue_pointer), .entries ($size(entry_last)), .access (issue), .used (issue)
);

bind pewter_lane_stream array_index_check #(.UNIT("pewter_lane_stream"), .ARRAY("entry_single"), .KIND("write")) u_single_write (
  .clk (clk), .reset_n (rst_n), .index (issue_pointer), .entries ($size(entry_single)), .access (issue), .used (issue)
);

// frame directory, 34 entries, whose job reads are registered and used with the next job beat, base
// and count only for a frame that is present
bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_present"), .KIND("job_read"), .USE_DELAY(1)) u_present_job_read (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.read_index), .entries ($size(u_directory.entry_present)),
  .access (1'b1), .used (u_sequencer.beat_valid)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_base"), .KIND("job_read"), .USE_DELAY(1)) u_base_job_read (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.read_index), .entries ($size(u_directory.entry_base)),
  .access (1'b1), .used (u_sequencer.beat_valid && u_directory.read_present)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_count"), .KIND("job_read"), .USE_DELAY(1)) u_count_job_read (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.read_index), .entries ($size(u_directory.entry_count)),
  .access (1'b1), .used (u_sequencer.beat_valid && u_directory.read_present)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_present"), .KIND("release_read")) u_present_release_read (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.operation_index),
  .entries ($size(u_directory.entry_present)), .access (1'b1), .used (u_directory.operation_valid)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_count"), .KIND("release_read")) u_count_release_read (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.operation_index),
  .entries ($size(u_directory.entry_count)), .access (1'b1), .used (u_directory.operation_hit)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_present"), .KIND("write")) u_present_write (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.write_index), .entries ($size(u_directory.entry_present)),
  .access (u_directory.frame_complete), .used (u_directory.frame_complete)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_base"), .KIND("write")) u_base_write (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.write_index), .entries ($size(u_directory.entry_base)),
  .access (u_directory.frame_complete), .used (u_directory.frame_complete)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_count"), .KIND("write")) u_count_write (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.write_index), .entries ($size(u_directory.entry_count)),
  .access (u_directory.frame_complete), .used (u_directory.frame_complete)
);

bind pewter_ingest array_index_check #(.UNIT("pewter_ingest_directory"), .ARRAY("entry_present"), .KIND("clear")) u_present_clear (
  .clk (core_clk), .reset_n (core_reset_n), .index (u_directory.operation_index),
  .entries ($size(u_directory.entry_present)), .access (u_directory.operation_hit), .used (u_directory.operation_hit)
);
