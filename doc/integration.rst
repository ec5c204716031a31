=================
Integration notes
=================

Partinico-PM is delivered to the chip as one hard macro, ``partinico_pm``, on IHP SG13G2.
It contains ``LANES`` hardened tracking lanes and 11 SRAM macros, and it is placed as a single block that brings its power grid and clock trees.
The block is built with 3 lanes, so it tracks 6 channels.
These notes give what the chip must provide at the boundary and what it receives.
The ports, registers and records are specified in the Interface document, and the limits named here are those of the specification.

1 Ports and pin edges
---------------------

The ports are grouped by interface as listed below.
Inputs other than the clocks, resets and test pins go straight to a flip-flop next to their pin, and outputs come straight from a flip-flop.
Signal pins are on Metal3 on the west and east edges and on Metal2 on the south edge.

================  =============================================================  =====  ==========
Interface         Ports                                                          Edge   Clock
================  =============================================================  =====  ==========
ADC               ``adc_sample[14*LANES-1:0]`` in channel order, ``adc_valid``   west   clk_core
Time sync         ``time_sync``                                                  south  clk_core
Status            ``status_lock[2*LANES-1:0]``, ``status_acq_busy``,             east   clk_core
                  ``status_overflow``, ``status_idle``
APB               ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``,      east   pclk
                  ``prdata``, ``pready``, ``pslverr``, ``irq``
Core clock        ``clk_core``, ``core_rst_n``                                   south
APB clock         ``pclk``, ``presetn``                                          east
Test              ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``          south
================  =============================================================  =====  ==========

The 14 sample bits of lane k enter beside that lane, lane 0 at the north, and ``adc_valid`` enters in the gap between the two middle lanes (lanes 0 and 1 at 3 lanes).
The ADC capture logic should therefore be placed along the west edge of the block.

2 Clocks
--------

``clk_core`` runs at 150 MHz, twice the ADC sample rate of one channel, and ``pclk`` at 50 MHz.
The two clocks are asynchronous, and all crossings between them are inside the block.
In scan shift both clocks run at 25 MHz.

The insertion delay of ``clk_core`` inside the block is at most 3.0 ns from the clock pin at the slow corner, with at most 0.6 ns of skew over all sinks, the macro clock pins included.
The clock tree of the chip ends at the ``clk_core`` pin, and the latency inside the block is carried in its Liberty views.
All port budgets count from the mean clock arrival at the registers of the block, so a chip that balances its ADC capture registers to that arrival sees the budgets of section 5 unchanged.

3 Resets and the sample interface
---------------------------------

``core_rst_n`` and ``presetn`` are active low, asserted asynchronously and released inside the block through synchronizers.
Both clocks must run while either reset is asserted, and each reset must be held for at least the minimum length given in the chapter on the front end, control and records of the specification (section 7.2).
A reset of one domain alone is allowed, and its effect on the other domain is given in section 7.3 of that chapter.
A register, coefficient or twiddle write that a reset cuts may or may not take effect, so the host software must write it again after the reset.

The ADC capture logic must keep to the following rules:

* ``adc_valid`` stays low for at least 4 ``clk_core`` cycles after ``core_rst_n`` is released.
* Every burst of ``adc_valid`` starts with an even-channel sample.
* A burst of odd length loses its last sample, which is an unpaired even-channel sample.

``adc_valid`` may pause at any time.
A pause during an acquisition delays the seed by its length, because the seed waits a fixed number of enabled cycles.
The acquisition limit of 8,000 cycles holds when at most 2,600 cycles in total pass without an accepted sample between capture start and seed load.

``time_sync`` must be synchronous to ``clk_core``.
Its rising edge is the sync event, and it is registered next to its pin.

In functional use ``scan_en`` and ``test_mode`` are held low.
In scan shift both are high, the clock gates are open, the reset synchronizers are bypassed, and both resets must be held high.
The port bits of the chains are given in the clocks chapter of the specification.

4 Supply and power grid
-----------------------

The block has one supply domain, with the nets ``VDD`` and ``VSS`` at 1.2 V nominal.
Its supply pins are the vertical TopMetal1 straps of its grid, 3.0 um wide at a pitch of 75.6 um, and its core ring on Metal5 and TopMetal1.
TopMetal2 is free for the chip over the whole block, and the grid of the chip drops onto the TopMetal1 straps through vias from TopMetal2.
Inside the block the grid uses Metal1 rails, Metal5 straps and the TopMetal1 straps, and the lanes and macros are fed from it.
Routing inside the block uses Metal1 to Metal5 only.

The static IR drop inside the block is at most 3% of the supply, 2% in the grid of the top and 1% in that of a lane.
The drop in the chip up to the TopMetal1 straps adds to this and is budgeted by the chip.

5 Timing at the boundary
------------------------

The port budgets of the functional mode are listed below.
Each is the delay outside the block, counted from the mean clock arrival at the registers of the block, with a minimum of 0 ns.

=============================================  =========  ============  ===========
Ports                                          Clock      Input delay   Output delay
=============================================  =========  ============  ===========
``adc_sample``, ``adc_valid``                  clk_core   2.7 ns
``time_sync``                                  clk_core   3.3 ns
``status_*``                                   clk_core                 3.3 ns
``paddr``, ``psel``, ``penable``, ``pwrite``,  pclk       9 ns
``pwdata``
``prdata``, ``pready``, ``pslverr``, ``irq``   pclk                     9 ns
=============================================  =========  ============  ===========

The budgets assume a driver of ``sg13g2_buf_4`` strength at each input and a load of 20 fF at each output.
In shift mode the tester and the pads of the chip take 10 ns of each 40 ns cycle at the scan ports, on the way in and on the way out.
The resets have no timing relation to either clock at the boundary.

6 Hand-off views
----------------

The views handed to the chip are listed below.
They are built from a clean checkout of the project.

================  ======================================================================
View              Content
================  ======================================================================
GDS               merged layout of the block, lanes and SRAM macros included
LEF               abstract with signal pins, supply straps and obstructions
Liberty           timing models at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
                  fast (1.32 V) corners
Netlist           final Verilog netlist of the top with the lane netlist
SPEF              extracted parasitics of both levels at each corner
SDC               constraints of the func and shift modes
================  ======================================================================

The Liberty views are written from the routed layout in one session per corner, from constraints without the port driving cells, so that the drivers of the chip are timed in their place.

7 Status
--------

The sign-off state of the delivered views is recorded here for each hand-off.
Both levels below were built from commit ca858f7 with the RTL frozen at ba7ac16.

=============  ==================================================================
Level          State
=============  ==================================================================
tracking_lane  SIGNOFF PASS from the sign-off command
partinico_pm   SIGNOFF PASS from the sign-off command, with the lane as a macro
=============  ==================================================================

The block as a whole is not yet signed off, because the starting utilization of its outline is 57.5% against the 62% of the specification.
``make views`` writes the hand-off views of ``partinico_pm`` (GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF and SDC by mode), and the lane's LEF and Liberty views are built with its layout.
The delivered SDC files source the port-delay helper of the sign-off installation (``at_mean_arrival``), so a chip flow without that installation must replace those lines with the input and output delays that they give.
The parasitics come from the kit's one extraction corner.
