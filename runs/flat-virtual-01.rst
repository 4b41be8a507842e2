Flat port timing of releases 1.0 and 1.1 without the reconvergence credit (run flat-virtual-01)
==============================================================================================

Release 1.x's constraints time the ports against a register of the engine at its
mean clock arrival (``-reference_pin``) plus the neighbours' lead. The timer then
credits clock reconvergence for the part of the engine's tree that the
launching or capturing register shares with that reference register, though
the detector and the DMA share none of it (design review S5). Release 1.0's
worst flat hold at SS was ``res_tdata[12]``, +20.6 ps with a 19.6 ps credit, and
release 1.1's mean-arrival search picked a register that shares more of the
tree, so the same path read +29.8 ps with a 28.3 ps credit.

Method
------

``make flat-virtual`` runs the flat check of each release with its own
constraints and the 1.2 GHz grade's neighbour procedures
(``constraints/1200/neighbours.tcl``) beside them, in the flat run alone, so
release 1.x's layouts and sign-off runs are unchanged. In a session of one
corner those procedures time the ports against virtual clocks of the
neighbours at the 595 ps cap (565.3 ps early and 624.8 ps late at SS, scaled by
corner), with the specification's budgets counted from the registers' mean
arrival as before, so no reconvergence credit is taken and no register is
chosen. ``scripts/flat_timing.tcl`` now also lists each port bus's worst setup
and hold (``flat_MODE_CORNER_ports.txt``).

The runs read the netlists and parasitics of the sign-off runs of a clean
build of commit 8a33181 (``make -k -j3 -O signoff SIGNOFF_FLAGS=--release``,
whose figures equal the README's), with the flat scripts of commit af85792: the
credited check (``make flat-timing``) and the check without the credit, for
release 1.0 (lanes, ingest and top of release 1.0) and release 1.1 (the ECO'd
ingest and its engine).

Results
-------

Worst flat figures, functional mode, ps:

=========  ==================  ===================  ===================
Release    Corner              With the credit      Without the credit
=========  ==================  ===================  ===================
1.0        SS setup / hold     +30.9 / +20.6        +30.9 / +10.4
1.0        FF setup / hold     +214.0 / +10.2       +218.2 / +4.6
1.1        SS setup / hold     +30.9 / +28.1        +30.9 / +10.4
1.1        FF setup / hold     +213.6 / +10.2       +218.2 / +4.6
=========  ==================  ===================  ===================

Without the credit, releases 1.0 and 1.1 read the same worst figures, which
confirms that their difference was the choice of the reference register. The
worst hold at SS is ``res_tdata[12]`` at +10.4 ps and at FF ``res_tdata[32]``
at +4.6 ps, against +20.6 and +10.3 ps with the credit. Shift mode has no
neighbour timing and is unchanged (1.0 SS +892.4 / +28.1, FF +915.3 / +7.5;
1.1 SS +892.4 / +28.8, FF +915.3 / +8.3).

No port fails in either release. Every port bus's worst figure without the
credit is below; where release 1.1 differs from 1.0 both are given as 1.0 /
1.1. The resets are timed by a delay bound, not against the neighbours, and
have no hold check.

================  ==================  ==================  ==================  ==================
Ports             Setup, SS           Hold, SS            Setup, FF           Hold, FF
================  ==================  ==================  ==================  ==================
``core_rst_n``    +892.4              -                   +916.5              -
``csr_araddr``    +637.7              +89.5               +819.9              +31.9
``csr_arready``   +608.1              +118.2              +818.9              +45.2
``csr_arvalid``   +624.2              +106.7              +814.5              +41.0
``csr_awaddr``    +636.8              +91.2               +819.7              +33.5
``csr_awready``   +602.4              +132.3              +813.7              +51.5
``csr_awvalid``   +641.4              +93.7               +821.6              +34.6
``csr_bready``    +621.8              +85.5               +815.4              +34.1
``csr_bresp``     +589.5              +129.1              +810.2              +49.7
``csr_bvalid``    +592.4              +127.5              +812.7              +51.2
``csr_rdata``     +585.0              +49.0               +809.0              +10.6
``csr_rready``    +624.7              +82.6               +816.1              +32.9
``csr_rresp``     +609.8              +114.5              +819.7              +42.9
``csr_rvalid``    +617.3              +123.9              +821.6              +46.4
``csr_wdata``     +631.2              +91.6               +817.9              +33.3
``csr_wready``    +594.8              +119.6              +810.1              +51.8
``csr_wstrb``     +639.3              +90.3               +820.6              +33.4
``csr_wvalid``    +636.3              +97.5               +819.6              +36.3
``ev_tdata``      +151.9 / +152.0     +85.5               +347.2              +33.4
``ev_tkeep``      +154.8              +94.3               +348.8              +37.1
``ev_tlast``      +152.6              +108.3              +347.6              +42.6
``ev_tready``     +196.3              +67.3               +379.6              +19.5
``ev_tvalid``     +169.7              +93.5               +353.4              +37.2
``lite_phase``    +101.2              +202.1              +311.9              +105.5
``lite_rst_n``    +893.4              -                   +915.3              -
``res_tdata``     +106.6              +10.4               +278.8              +4.6
``res_tlast``     +129.7              +45.5               +289.6              +19.2
``res_tready``    +41.3               +66.7               +218.2              +34.1
``res_tvalid``    +159.9              +17.6               +299.4              +11.8
``scan_in``       +268.2 / +268.8     +80.5 / +81.1       +522.3 / +521.9     +28.0 / +27.7
``scan_out``      +231.8 / +218.7     +117.8 / +127.1     +526.8 / +518.1     +44.5 / +44.1
================  ==================  ==================  ==================  ==================

The credited figures of each bus were written to ``build/flat-reference/RELEASE``
of the run. Against them, the inputs' hold rose by 20 to 40 ps and the outputs'
hold fell by 6 to 57 ps (``csr_rdata`` at SS, +105.9 to +49.0 ps). Which part
of each change is the credit and which the difference between the reference
register's arrival and the mean was not separated.

Not run: typical corner, and a per-path comparison beyond the worst path of
each bus.
