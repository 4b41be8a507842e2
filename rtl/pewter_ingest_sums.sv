module pewter_ingest_sums
  import pewter_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // event update, read now and written in the next cycle
  input  logic                       update_read,
  input  logic                       update_bank,
  input  logic [REGION_WIDTH-1:0]    update_region,
  input  logic [COUNT_WIDTH-1:0]     update_count,

  // readout for the frame record, read and cleared in one cycle
  input  logic                       readout_read,
  input  logic                       readout_bank,
  input  logic [REGION_WIDTH-1:0]    readout_region,
  output logic [FRAME_SUM_WIDTH-1:0] readout_data,

  output logic                       sweep_done
);

  logic                       write_pending;
  logic                       write_bank;
  logic [REGION_WIDTH-1:0]    write_region;
  logic [COUNT_WIDTH-1:0]     write_count;
  logic                       readout_pending_bank;
  logic [REGION_WIDTH-1:0]    sweep_address;
  logic [FRAME_SUM_WIDTH-1:0] read_data [2];
  logic [FRAME_SUM_WIDTH-1:0] updated_sum;

  // update pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= update_read;
    end
  end

  always_ff @(posedge clk) begin
    write_bank <= update_bank;
    write_region <= update_region;
    write_count <= update_count;
    readout_pending_bank <= readout_bank;
  end

  assign updated_sum = read_data[write_bank] + {{(FRAME_SUM_WIDTH-COUNT_WIDTH){1'b0}}, write_count};
  assign readout_data = read_data[readout_pending_bank];

  // reset sweep clears both memories
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_address <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 6'd63) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // checks start after eight cycles of reset, longer than the reset pipeline ahead of this
  // module, so that a random power-up state cannot fire them
  logic [3:0] reset_cycles = '0;
  logic       checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      reset_cycles <= '0;
    end else if (!reset_cycles[3]) begin
      reset_cycles <= reset_cycles + 1'b1;
    end
    if (reset_cycles[3]) begin
      checks_armed <= 1'b1;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic                       update_here;
    logic                       write_here;
    logic                       readout_here;
    logic                       select;
    logic                       write;
    logic [REGION_WIDTH-1:0]    address;
    logic [FRAME_SUM_WIDTH-1:0] write_data;

    assign update_here = update_read & (update_bank == 1'(bank));
    assign write_here = write_pending & (write_bank == 1'(bank));
    assign readout_here = readout_read & (readout_bank == 1'(bank));
    assign select = ~sweep_done | update_here | write_here | readout_here;
    assign write = ~sweep_done | write_here | readout_here;

    always_comb begin
      if (!sweep_done) begin
        address = sweep_address;
      end else if (write_here) begin
        address = write_region;
      end else if (update_here) begin
        address = update_region;
      end else begin
        address = readout_region;
      end
    end

    assign write_data = write_here ? updated_sum : '0;

    pewter_sram_64x28 u_memory (
      .clk        (clk),
      .select     (select),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );

`ifndef SYNTHESIS
    // A scan shift leaves a random state too, while scan mode holds the reset off, so scan_en
    // disarms the checks until the reset that must follow scan has run its eight cycles.
    // Capture cycles always follow a shift.
    logic scan_disarmed = 1'b0;

    always_ff @(posedge clk) begin
      if (scan_en) begin
        scan_disarmed <= 1'b1;
      end else if (reset_cycles[3]) begin
        scan_disarmed <= 1'b0;
      end
    end

    // the update and the readout always work on different frames
    always_ff @(posedge clk) begin
      if (checks_armed && !scan_disarmed && reset_n && sweep_done) begin
        assert (!(readout_here && (update_here || write_here)));
        assert (!(update_here && write_here));
      end
    end
`endif
  end

endmodule
