=================
Integration Notes
=================

pewaukee-rtwt is delivered as one hard block, ``pewaukee_rtwt``, for a single
instance in the SoC. It takes the 800 MHz core clock from the SoC clock generator
at its southwest corner, one clock and reset from each link's baseband on its east
edge, and the host streams on its north edge. It forwards its own 400 MHz register
clock to the AXI4-Lite master on its west edge. Port behaviour is given in
Interface, and the outline and pin positions in Physical Design.

1 Clocks
========

The SoC provides or receives the clocks below.

=========== ========= ============================== =========== ====================
Clock       Direction Source                         Frequency   Relation
=========== ========= ============================== =========== ====================
core_clk    in        SoC clock generator            800 MHz     main
ctl_clk_out out       core_clk divided by 2 in the   400 MHz     synchronous to
                      block, forwarded                           core_clk
lnk6_clk    in        6 GHz baseband                 640 MHz     asynchronous
lnk5_clk    in        5 GHz baseband                 320 MHz     asynchronous
lnk2_clk    in        2.4 GHz baseband               160 MHz     asynchronous
=========== ========= ============================== =========== ====================

The AXI4-Lite master must be clocked by ctl_clk_out, because the AXI4-Lite ports are
timed against that clock at the block boundary. The divider is reset with the
core, so ctl_clk_out is held low while core_rst_n is asserted and restarts in a
known phase after it is released. No AXI4-Lite transfer completes during a core
reset.

In scan shift (test_mode and scan_en high) every register runs from the core_clk
pin at 200 MHz, and the link clock inputs are not used.

2 Resets
========

Each domain has its own active-low reset input. Assertion is asynchronous, and the
block synchronizes the release to the domain's own clock.

=========== ============ ==========================================================
Reset       Clock        Scope
=========== ============ ==========================================================
core_rst_n  core_clk     every core_clk register, the TSFs and the counters
ctl_rst_n   ctl_clk_out  AXI4-Lite ARESETn, the RW registers
lnk6_rst_n  lnk6_clk     the lnk6 side of the lnk6 crossing
lnk5_rst_n  lnk5_clk     the lnk5 side of the lnk5 crossing
lnk2_rst_n  lnk2_clk     the lnk2 side of the lnk2 crossing
=========== ============ ==========================================================

At power-up every reset must be asserted while its clock runs for at least four
cycles of that clock. The releases can come in any order. After core_rst_n is
released the block clears its scoreboards and retry queue state, and desc_tready
stays low for about 300 core cycles (STATUS[0] in Interface).

Each domain can be reset alone at any time. A reset of the core or of one link runs
a request and acknowledge handshake through that link's crossing. The link clock
must therefore run while its own reset or core_rst_n is asserted and until the
handshake ends, which takes a few cycles of the slower clock after the later
release. While a link clock is stopped, that link's handshake waits (STATUS[3:1]),
its ports stay not ready, and the other links go on.

3 Port timing
=============

Every port is timed against the clock named below. The input or output delay is
the share of that clock's period taken outside the block, counted from the mean
clock arrival at the port registers. The block meets timing with the remainder.

=================== ============ ============ ========== =============
Ports               Edge         Clock        Share of   Outside (ps)
                                              period
=================== ============ ============ ========== =============
desc_*              north        core_clk     50%        625
retry_*             north        core_clk     50%        625
axil_*              west         ctl_clk_out  55%        1375
quietN_*            west         core_clk     40%        500
lnk6 data ports     east         lnk6_clk     40%        625
lnk5 data ports     east         lnk5_clk     40%        1250
lnk2 data ports     east         lnk2_clk     40%        2500
test_mode, scan_*   south        core_clk     40%        500
every port, shift   all          core_clk     40%        2000
                                 at 5.0 ns
=================== ============ ============ ========== =============

The link data ports are lnkN_mpdu_*, lnkN_cut_* and lnkN_ba_*.

Every input is assumed to be driven by ``BUFx2_ASAP7_75t_L`` and every output to
drive 5 fF. A larger load or a weaker driver in the SoC must be buffered outside the
block. The reset inputs are asynchronous and carry no budget.

4 Pins
======

Each interface sits on one edge, as listed below.

====== =============================================================================
Edge   Ports
====== =============================================================================
North  desc_tdata, desc_tvalid, desc_tready, retry_data, retry_valid, retry_ready
West   axil_*, ctl_clk_out, ctl_rst_n, quiet6_*, quiet5_*, quiet2_*
East   lnk6 group (north), lnk5 group, lnk2 group (south), each with its lnkN_clk
       and lnkN_rst_n
South  core_clk and core_rst_n at the west end, test_mode, scan_en, scan_in[19:0],
       scan_out[19:0]
====== =============================================================================

Signals use M1 to M7. The supply pins VDD and VSS are on
M9, and M8 and M9 carry the block's own power mesh.

5 Power
=======

The block runs at 0.7 V nominal. Its static IR drop is held to 2% of the supply
(14 mV) per rail, measured from its own M9 pins to every cell, with each SRAM taken
at 2 mW. In the SoC the drop of the top-level grid to those pins adds to the
block's own, so the block's share is this 2%, and the SoC grid must keep its own
drop at the pins within the remainder of the chip-level limit.

6 Scan
======

The scan ports are test_mode, scan_en, scan_in[19:0] and scan_out[19:0]. The block
has 20 chains of at most 1,000 flops, each within one clock domain. In shift, every
domain runs from the core_clk pin at 200 MHz and the regional clock gates are held
open. Each chain inverts the data once per flop, because it passes through the QN
output of every scan flop, so the pattern source must expect scan_out inverted
once for each flop of the chain. In function, test_mode and scan_en must be held
low.

7 Hand-off views
================

The views below are built by the Makefile from the routed database. Figures that
rest on the SRAM models are estimates, because the macros have typical views only.

========== ======================================================================
View       Content
========== ======================================================================
GDS        layout of the block
LEF        abstract with signal pins, the M9 supply pins and obstructions
Liberty    timing model of the block at SS (setup) and FF (hold)
netlist    routed Verilog netlist with scan chains stitched
SPEF       extracted parasitics of the routed block
SDC        constraints for ``func`` and for ``shift``, one file per mode
========== ======================================================================

Which views were built, and the figures they rest on, are recorded in the README
and in the runs table.
