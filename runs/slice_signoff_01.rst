slice_signoff_01: whole sign-off of the routed slice
====================================================

The sign-off command ran whole (``signoff run signoff/stlb_slice.toml
--record``), in all three modes, on the routed slice of the frozen RTL
(commit 08d4269 and the flow of cef3983: clock tree, routing, the grid of
slice_power_01, and each ``scan_out`` behind its ``test_mode`` gate and a
buffer). It took 36 minutes. Its figures are in ``runs/signoff.csv``.

Verdict: ``SIGNOFF FAIL``, with 26 checks passed and one failed::

    FAIL  gatesim      23 of 24 items passed
          fail final/test=registers: fails from seed1, seed2, seed3, ones:
          Assertion failed in stlb_tb.dut.u_sequencer.g_intake[3].tag_present
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL stlb_slice (not signed off): 26 passed; failed: gatesim

The one failure is the gate-level run of ``test=registers`` on the final
netlist, from every start state: at 7,490 ns the top's sequencer takes a
report from slice 3 for which it holds no command. The same run passes on the
synthesized netlist and on the RTL, and sign-off's equivalence check proves
the final netlist equal to the RTL with the scan controls at 0, so the
difference lies in how the routed netlist simulates (its clock tree and the
SRAMs' own clock buffers), not in its logic. The cause is not found and the item
is listed in ``signoff/pending``.

An earlier whole run on the same layout before the scan_out buffer also failed
``electrical:port_buffers``, since the AND gate drove the eight ``scan_out``
ports directly. The buffer mended it.

=====================================  ================  ================
Figure                                 Limit             Measured
=====================================  ================  ================
Setup slack, func, SS                  0                 +13.7 ps
Hold slack, FF                         0                 +9.3 ps
Setup slack, shift and capture, SS     0                 +5,461 ps
Clock skew (slice registers)           n/a               43.4 ps
IR drop, worst rail                    0.5%              0.32%
Power, test=workload, TT               n/a               94.3 mW
Router and DRC violations              0                 0
Line and branch coverage               90%               98.9%, 98.9%
Mutants caught, all and control        85% and 70%       96.7% and 100%
Cells synthesized, placed              n/a               45,506, 55,123
=====================================  ================  ================

.. image:: images/stlb_slice_routed.png
   :width: 600
