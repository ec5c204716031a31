=====================================================================
Netlists with antenna diodes
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Run
=====

The project's flat timing, flat clock, idle power and hand-off view
checks were run again on the release 1.0 layouts of both levels, with
routed netlists that hold the antenna diodes, at commit d835164 on
2026-12-24 (``make flat-timing``, ``make flat-clock``, ``make
idle-power`` and ``make views-check``). The layouts, SPEF files and
constraints are those of the record "Release 1.0", and nothing was
placed or routed again.

2 Cause
=======

The stock flow writes its final netlist without physical-only cells,
and it counts the antenna diode ``sg13g2_antennanp`` among them. The
extraction still names every diode pin, so each timer that read a level's
netlist and SPEF printed 12,648 warnings (1,550 diodes at the top, 136 in
each lane) and dropped the diodes' pin load. The first lines of the
release 1.0 flat timing log follow.

.. code-block:: text

   Warning 1648: .../partinico_pm/base/6_final.spef line 102536, instance ANTENNA_29:A not found.
   Warning 1650: .../partinico_pm/base/6_final.spef line 102542, net ANTENNA_29 not found.

The hand-off netlists were copies of the same files, so a chip's timing
run would have shown the same warnings.

3 Fix
=====

Each level's netlist is written again from its final database with every
cell that has a signal pin, so fill and decap cells are left out and
diodes and spare cells stay in (``scripts/write_netlist.tcl``). These
netlists are handed off and read by flat timing, flat clock and idle
power. The stock flow's netlist still serves equivalence and the scan
simulation, where diodes carry no function.

``make views-check`` now compares each hand-off netlist with its SPEF
(``scripts/check_netlist_spef.py``). Every SPEF net must carry exactly
the netlist's pins and ports, every instance its cell, and every node of
its capacitances and resistances must exist in the netlist. A connected
netlist pin must lie on a SPEF net unless it is the only pin of its net.
The top has 64 such nets, the unused read data of the two FIFO macros.
A line that the script does not understand fails it. Flat timing, flat
clock, idle power and the read-back's flat run also fail on any timer
warning about a SPEF line (``scripts/spef_warnings.sh``).

The new checks were seen to fail on bad inputs: a lane netlist without
``ANTENNA_1``, a netlist with an ``assign`` statement, a SPEF with an
unknown section line, a missing SPEF, and the release 1.0 flat timing and
idle power logs. The diode case reported the following.

.. code-block:: text

   FAIL netlist_spef tracking_lane: 1 SPEF instance not in the netlist
       ANTENNA_1 (sg13g2_antennanp)
   FAIL netlist_spef tracking_lane: 4 SPEF node not in the netlist
   FAIL netlist_spef tracking_lane: 1 SPEF pin not in the netlist
       ANTENNA_1:A on adc_sample[13]

4 Result
========

Both levels pass the netlist and SPEF comparison. The lane has 38,072
instances on 38,139 nets, and the top has 50,692 instances on 50,720
nets. No run printed a SPEF warning. The figures before and after are
listed below.

================================================  ===============  ===============  ========
Figure                                            Release 1.0      Diodes in        Limit
================================================  ===============  ===============  ========
SPEF warnings, each flat or power run             12,648           0                0
Flat setup / hold, func, slow (ns)                +0.069 / +0.113  +0.069 / +0.103  >= 0
Flat setup / hold, func, fast (ns)                +2.279 / +0.014  +2.237 / -0.006  >= 0
Flat setup / hold, shift, slow (ns)               +0.949 / +0.113  +0.949 / +0.103  >= 0
Flat setup / hold, shift, fast (ns)               +3.909 / +0.014  +3.909 / -0.006  >= 0
Flat insertion / skew, slow (ns)                  2.149 / 0.458    2.149 / 0.458    3.0 / 0.6
Lane clock pins from the port, slow (ns)          0.843 to 0.881   0.845 to 0.882   1.5
Idle against full-load cell power, slow (%)       11.50            11.50            15
Idle against full-load cell power, typical (%)    11.66            11.66            n/a
Full-load cell power, slow (mW)                   204.43           204.43           n/a
Read-back setup arc difference, slow / fast (ps)  72 / 46          51 / 38          50
================================================  ===============  ===============  ========

The diodes add under 0.1 mW, which the three digits of the power report
do not show, so the idle ratio is unchanged.

5 Flat hold at the fast corner
==============================

Flat hold at the fast corner now misses by 6 ps in both modes, at five
``adc_sample`` inputs (total -0.012 ns). The path is the same as in
release 1.0, from ``adc_sample[7]`` to ``u_front_end.pin_sample[7]``,
and only its reference moved.

.. code-block:: text

   0.000    0.719 ^ input external delay
   0.010    0.728 ^ adc_sample[7] (in)
   0.037    0.766 ^ rebuffer4815/X (sg13g2_buf_1)
   0.077    0.843 ^ hold15406/X (sg13g2_dlygate4sd1_1)
   0.000    0.897 ^ u_front_end.pin_sample[7]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
            0.849   data required time
           -0.006   slack (VIOLATED)

The input budget of 0 ns counts from the register nearest the mean
``clk_core`` arrival. The flat script reads the constraints before the
parasitics, so that register is chosen on timing without wires. The
diodes' pin load changed the choice from ``u_core_regs.answer_rdata[24]``
(clock at 0.738 ns) to ``u_dec.u_multiply.high_sum_q[20]`` (0.719 ns).
In a trial that read the parasitics first, as sign-off does, the
reference became a lane register at 0.704 ns and hold missed by 20 ps
(total -0.109 ns). The release 1.0 margin of +0.014 ns was therefore
an effect of the missing diode load. The miss is listed in
``signoff/pending``. The flat script's reading order was left as it is,
because the top's view and port reference scripts read in the same order
and the read-back compares the two.

6 Not checked
=============

No spare cells exist in these layouts, so their place in the netlists
was not seen. The idle power's activity still comes from a zero-delay
simulation. The hold miss was not repaired, and the port buffers that
drive these inputs will change with the next layout of both levels.
