====
Runs
====

Every run of the flow that decided something is listed below, failed ones too,
with a short record of its own. Slack is func mode at the SS corner in ps, with
5% derates and the specification's uncertainty. Before the clock tree the clocks
are ideal and the parasitics are estimated from placement.

===== =============== ========== ========= ============ ====== ======== ===== ============ ===============================
Run   Stage reached   WNS (ps)   TNS (ns)  Hold (ps)    Over-  DRC      Cells Area (um2)   Source
                                                        flow
===== =============== ========== ========= ============ ====== ======== ===== ============ ===============================
run1  placement       -334.8     -307.1    -6.7         n/a    n/a      124.9k 23,448      working tree after 3568583
===== =============== ========== ========= ============ ====== ======== ===== ============ ===============================

Records:

- ``run1.rst``: first synthesis and placement of the full design
