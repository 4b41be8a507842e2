Functional ECO: STATUS.RETAINED after a beat without an event (run eco-02)
==========================================================================

After STATUS.READY, one beat with ``ev_tkeep`` 0 and ``ev_tlast`` 0 made STATUS read RETAINED 1 where the
interface gives 0. The interface takes such a beat without effect, and RETAINED counts the frames held in the
ring with the incoming one. The receive unit set ``frame_open`` for any beat at the head in ISSUE_FIRST, and
the directory adds ``frame_open`` to the completed frames, so RETAINED read one high from that beat until the
frame's first accepted event, or its end if it had none. A beat of only malformed nibbles did the same. Nothing
else moved, because ``frame_open`` feeds only RETAINED. The fault is finding R34 of the design review.

The fix sets ``frame_open`` on an accepted event that does not stall, the strobe that already updates the
region sums (``eco/retained_open_rtl.patch``). A frame whose first event lies in the low half of its first
beat is counted in the same cycle as before. One that begins with an event in the high half, or behind empty
or malformed beats, is counted two cycles later for each half without an event, and a frame with no events is
counted when it ends. Release 1.0's RTL, bench and scripts are unchanged. ``make eco-sources`` applies the
patches in ``eco/`` to a copy in ``build/eco/src``.

Test
----

The csr run of the patched bench (``eco/retained_open_bench.patch``) sends an empty beat right after READY and
expects RETAINED 0. After its three frames it sends an empty beat, an empty last beat, beats with ``ev_tkeep``
0x03 and 0x30 alone (DROPS 2), a frame's first events, that frame's end, and a frame of one empty beat, and
reads RETAINED and FRAMES after each. ``make eco-bench`` runs it three ways, and ``make eco-bench-netlist`` a
fourth. The lines below are from release 1.1's run (``runs/release-1.1.rst``) at 31c0694::

    eco-bench patched csr: pass in 0.4 s
    eco-bench release csr: fails as it should in 0.4 s: ERROR: cycle 382: STATUS.RETAINED 1 (STATUS 0x00000009 response 00) after an empty beat without ev_tlast after READY, expected 0
    eco-bench release-netlist csr: fails as it should in 0.6 s: ERROR: cycle 382: STATUS.RETAINED 1 ...
    eco-bench release-netlist csr: the same 6 errors as on release 1.0's RTL
    eco-bench-netlist csr: pass in 0.8 s

Netlist change
--------------

``eco/retained_open.tcl`` runs on release 1.0's final ingest database (``build/pewter_ingest/6_final.odb``). It
finds ``u_receive.frame_open``, follows its D input through the reset AND to the term that sets it, and takes
the update strobe from the D input of ``u_sums.write_pending`` the same way. It stops unless the term is an
AO32 whose second product is ``frame_open`` with ``frame_complete`` inverted. The AO32 is taken out, and an
AO21 on ``frame_open``, the inverted ``frame_complete`` and the strobe is placed at its origin with a two-site
filler beside it, which fill the AO32's eight sites. No spare cells are in release 1.0, so the ECO changes the
base layers at those sites. The seven nets on the changed pins are routed again, incrementally. The script's
own report::

    update strobe _03148_ from _08734_
    term _07656_ of u_receive.frame_open$_SDFFE_PP0P_, from _13234_ (AO32x1_ASAP7_75t_R)
    removed _13234_ AO32x1_ASAP7_75t_R at 21330 8370 MX
    added eco_frame_open_term AO21x1_ASAP7_75t_R at 21330 8370 MX
    added eco_frame_open_fill FILLER_ASAP7_75t_R at 21654 8370 MX
    nets routed again: 7 (_02717_, _03118_, _03119_, _03148_, _03543_, _07656_, net9)

The router ended with 0 violations, and its wiring check found no fault. The fix needed one logic cell and one
filler, against the ECO's goal of at most 30 added cells, and moved none. The path through the new cell has
270.0 ps of setup slack at SS and 66.2 ps of hold slack at FF in the layout tool's session.

Sign-off
--------

``signoff/pewter_ingest_eco.toml`` has the ingest's limits, its synthesis reference is the patched RTL's
synthesis (``build/eco/pewter_ingest/1_synth.v``), and its ``[frozen]`` table keeps ports, pins, pin order,
outline, clock tree and the place of every start cell against release 1.0's routed ingest, with one
``except`` entry, the AO32 that the fix removes. Its goals are ``cells_moved`` 0 and ``cells_added`` at most
30. ``signoff/pewter_ttc_eco.toml`` judges release 1.0's top layout with the ECO'd ingest's abstract, timing
views and GDS merged into the engine's GDS. The sign-off command refuses a frozen start that is the final
layout itself ("frozen.start is the final layout itself"), which the top's DEF is, so its ``[frozen]`` table
holds ports, netlist, clock tree and logic against release 1.0's top netlist, and the top's placement and
wiring are release 1.0's DEF by construction. Release 1.1's figures are in ``runs/release-1.1.rst``.

In release 1.1's run the ECO'd ingest's frozen check found 0 changes of ports, pins, pin order, outline,
clock tree and placement, and gave ``cells_added`` 1, ``cells_removed`` 1, ``cells_moved`` 0 and
``nets_rerouted`` 7. Both ECO configurations gave SIGNOFF PASS with the release bars.

=============================  =====================  =====================
Setup / hold, ps               Release 1.0            Release 1.1
=============================  =====================  =====================
Ingest                         +69.3 / +6.3           +69.3 / +6.3
Top                            +38.2 / +10.2          +38.2 / +10.2
Flat, func, SS                 +30.9 / +20.6          +30.9 / +28.1
Flat, func, FF                 +214.0 / +10.2         +213.6 / +10.2
Flat, shift, SS                +892.4 / +28.1         +892.4 / +28.8
Flat, shift, FF                +915.3 / +7.5          +915.3 / +8.3
=============================  =====================  =====================

The lane is unchanged (+31.2 / +10.3). No zoomed picture of the changed sites was kept, because the
router's picture of that area shows the wires of every net.
