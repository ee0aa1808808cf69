slice_place_06: supply connections of the scan flops and the SRAM grid
=====================================================================

A static drop analysis of run 05's placed slice (slow corner, every net
toggling at 0.1 of the clock, the SRAM models' own power of 3.1 mW each)
showed two faults in the floorplan stage.

- 10,515 instances drew no current: every scan flop. The scan swap makes new
  instances after the power grid has joined the supply pins, so their VDD and
  VSS pins stayed on no net. The swap now ends with ``global_connect``, and the
  placement stage runs it again after repair, before the database is saved.
- The SRAMs dropped most. Their M4 supply bars met the M5 straps every 5.4 um,
  which gave a data way one or two vias to each bar and the large-page macro
  (6 um wide) hardly more. The SRAM grid's M5 straps now stand at 2.16 um. The
  floorplan log also lost its 440 warnings of vias that found no room.

==============================================  ==========  ==========
Figure (VDD, slow corner)                       Run 05      Run 06
==============================================  ==========  ==========
Instances without supply current                10,515      0
Worst drop, large-page SRAM (mV)                18.2        11.8
Worst drop, data-way SRAM (mV)                  8.0         4.0
Worst drop, standard cell (mV)                  not valid   2.6 (0.41%)
Worst setup slack, placement (ps)               +22.6       +15.9
Worst setup slack, global routes (ps)           -2.9        +4.0
==============================================  ==========  ==========

The slice's share of the drop is 0.5% (3.15 mV). Every standard cell now
meets it. The SRAMs only meet it at the specification's macro estimates
(0.4 mW for the large-page macro, 1.0 mW for a data way), where their drop
scales to about 1.5 and 1.3 mV. At the models' 3.1 mW each they miss it, so
the sign-off's own drop analysis must confirm this. The setup difference
between the runs is that of a new placement draw. The timing and routing
figures of this run are otherwise as in run 05.
