=====================================================================
Port buffers at their pins
=====================================================================

.. note::

   Dated note, 2026-12-24: the flow's repair and the sign-off figures in
   this record were taken with the flow platform's copy of the
   standard-cell Liberty (revision 0.1.3). From release 1.2 every step
   reads the kit's own revision 0.1.4; the figures on it are in the run
   record "Release 1.2".

1 Cause
=======

At release 1.0 the read-back of the top's slow Liberty view missed flat
timing at one port. The setup arc of ``scan_in[0]`` was 72 ps more
pessimistic than flat timing (1.319 ns of slack against 1.391 ns, with a
tolerance of 50 ps), and its hold arc was 46 ps apart.

The flat path of that input shows where the two readings part. The
stock flow buffers every port, and global placement then takes each
port buffer to the logic it serves. In the lane, the buffer of
``scan_in[0]`` stood at x = 94 um while its pin is on the east edge at
x = 1,331.6 um, so 1.24 mm of wire hung on the pin itself. The lane's
timing view holds that wire as one lumped pin capacitance of 0.140 pF,
where flat timing sees it as a distributed line behind its resistance.
The top's last repeater in front of lane 0 was a ``sg13g2_buf_1`` that
met the lumped load with a slew of 0.998 ns, and the two analyses read
the repeater's delay and the lane's setup table differently at that
slew. The same held at the top's own pins. The input pins of the lane
averaged 0.092 pF (up to 0.253 pF), and those of the top 0.062 pF.

Release 1.0 flat path (slow corner, func mode)::

    0.155    0.259    0.216    4.158 ^ scan_in[0] (in)
    0.202    0.642    0.647    4.806 ^ input3464/X (sg13g2_buf_2)
    0.157    0.993    0.962    5.821 ^ rebuffer4828/X (sg13g2_buf_1)
             0.998    0.057    5.878 ^ gen_lane[0].u_lane/input1214/A (sg13g2_buf_1)
    0.012    0.112    0.373    6.251 ^ gen_lane[0].u_lane/input1214/X (sg13g2_buf_1)

2 Fix
=====

A hook after global placement (``flow/common/port_buffers.tcl``) moves
each port buffer to the row in front of its pin at both levels, and
legalization and repair follow. The long wire then lies behind the
buffer, where the flow's repair buffers it and the timing view holds it
inside the arc. The hook moved 487 buffers in the lane and 137 at the
top. The top's anchored sample registers keep their own places. The
scan stitching and the RTL are unchanged.

After the fix (same corner and mode)::

    0.005    0.036    0.007    4.222 ^ scan_in[0] (in)
    0.069    0.439    0.398    4.620 ^ input3436/X (sg13g2_buf_1)
    0.266    0.848    0.810    5.439 ^ rebuffer4795/X (sg13g2_buf_2)
             0.872    0.119    5.558 ^ gen_lane[0].u_lane/input1214/A (sg13g2_buf_4)
    0.152    0.264    0.604    6.162 ^ gen_lane[0].u_lane/input1214/X (sg13g2_buf_4)

3 Results
=========

Both levels were built again from the release-1.0 netlists with the
hook (runs 25 and 26 of the table of runs, 2026-12-24, ``make
route-lane route-top views views-check flat-timing`` and ``signoff run
signoff/tracking_lane.toml --only slack,electrical``). The table
compares them with the release-1.0 layouts.

=============================================  ===========  ==========
Figure                                         Release 1.0  Port fix
=============================================  ===========  ==========
Lane input pin capacitance, mean (pF)          0.092        0.0048
Top input pin capacitance, mean (pF)           0.062        0.019
Read-back setup arc, slow, largest (ps)        -72          -35
Read-back hold arc, slow, largest (ps)         46           17
Read-back setup arc, fast, largest (ps)        -28          -18
Read-back hold arc, fast, largest (ps)         22           -13
Read-back port setup slack, slow (ns)          0.615        0.875
Read-back port hold slack, fast (ns)           0.067        0.139
Lane sign-off setup / hold (ns)                0.402/0.070  0.489/0.057
Top flow setup at detailed route (ns)          +0.181 [1]_  +0.17
Flat func setup slow / hold fast (ns)          0.069/0.014  0.073/0.056
Flat shift setup slow (ns)                     0.949        0.684
=============================================  ===========  ==========

.. [1] Sign-off figure of release 1.0. The flow's own figure after the
   fix is given here, and the top's sign-off follows at release 1.1.

The read-back passes at both corners, and its row left the pending
list. The flat figures above come from the stock flow's netlists, which
leave out the antenna diodes. The largest remaining arc difference is
now at ``scan_out[1]``, an output.
