=====================================================================
Scan insertion at both levels
=====================================================================

1 Run
=====

Every register was swapped to its scan twin after the floorplan and the
chains were stitched by location after the first global placement, at
both levels, with the chains kept by clock domain. The shift simulation
then pushed 256 random bits through every chain of each routed netlist.

2 Result
========

The chains are listed below.

=======  ==============================  ==========================
Level    Chains                          Length
=======  ==============================  ==========================
Lane     2 on clk_core                   2,504 each
Top      6 through the lanes             2,504 each
Top      3 on clk_core                   2,289 each
Top      1 on pclk                       183
=======  ==============================  ==========================

All 5,008 lane registers and 7,050 top registers are on a chain. The 26
first stages of the synchronizers stay plain flip-flops, and no chain
ends on a synchronizer stage. Synthesis had tied the test enable of the
603 register-bank clock gates in the lane low, and the flow moved them to
``scan_en`` so that the gated registers shift.

Hold repair with ``scan_en`` free found no violations. On the lane, setup
slack went from 0.48 to 0.33 ns and final utilization from 66% to 75%
(rough, since the unscanned run used an older netlist).

3 Checks seen to fail
=====================

A netlist copy with one chain's link cut failed the shift simulation in
the lane (chain 1, 127 of 256 bits wrong) and in the top (chain 6, 121 of
256). Wrong expected lengths (2,503 and 2,505) failed both lane chains.

4 Unchecked
===========

The chains start and end where the placement puts them, because the pins
are not placed when stitching runs. The middle stage of the three-stage
handshake synchronizers lies inside a chain, which the crossing check
accepted.
