===================================
Savaii-SHP shaper integration notes
===================================

The shaper is one flat hardened block, ``shaper``, in sky130hd with nine SRAM macros. It sits in the
channel between the buffer manager (north) and the uplink egress (south). It takes signals on met1
to met4 and power through met5 straps that continue the chip's own straps. The base and the final
revision share the outline, the pins and the met5 straps, so the chip top places the block once for
both. What is seen at the ports is specified in the interface notes (Savaii-SHP shaper interface).

Figures marked "run 16" come from the routed base of run 16 (Runs, record 14). The database that
``make signoff-base`` fills, streams and signs off is that of the base's eighth ECO round (Runs,
records 21 to 24), which keeps run 16's outline, pins, grid and macro placement and changes some
hundreds of cells and nets; the insertion delays, the clock table, the IR figure and the open items
below are that round's, from the closing runs of Runs, records 24 and 25 (the same database and
figures); the pin and strap figures are run 16's, which no round moves. The final revision's
figures are from its ninth ECO round (Runs, record 25).

These layouts are of the RTL of commit 0ed356a. The present RTL changes the scheduler's activation
of an idle flow (Runs, record 26), and its layouts (runs 20 and 21) keep the floorplan script's
outline, pins, macros and straps; their timing, clock and IR figures replace those below once they
are signed off.


Size and orientation
====================

The outline was fixed at RTL freeze (the specification, Sizes and margins). The block is placed
unrotated (R0), with its long edges north and south. Every coordinate in these notes is in um from
the die's south-west corner in that orientation.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - value
   * - die
     - 4,181.40 x 1,204.96 um (5.038 mm2)
   * - core
     - 4,161.16 x 1,188.64 um (3.50:1), from (10.12, 8.16) to (4,171.28, 1,196.80)
   * - orientation
     - R0, north edge to the buffer manager, south edge to the uplink egress, no pins on the east
       edge

The macros stand in two rows along the length. The logic sits in the channel between the rows,
328.7 um high in the scheduler station and 321.8 um in the queue station. The east end, from
x = 3,409.32 um, holds the FIFOs and the free-list manager next to the north and south pins.
The positions below were read from the database of run 16. The floorplan script places the macros
in the same positions in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 26 30 12 16 16

   * - row
     - macros
     - orientation
     - x (um)
     - y (um)
   * - north
     - ``u_contract0``, ``u_contract1``, ``u_contract2``, ``u_queue``
     - R0
     - 210.22 to 3,265.54
     - 777.96 to 1,194.50
   * - south, scheduler station
     - ``u_state_a``, ``u_state_b``, ``u_wheel``
     - MX
     - 210.22 to 2,379.12
     - 32.76 to 449.30
   * - south, queue station
     - ``u_link_lo``, ``u_link_hi``
     - MX
     - 2,438.92 to 3,409.32
     - 9.74 to 456.20


Pins
====

Every signal pin lies on the die edge and is spread evenly over its span on the layer's tracks. The
north and south pins are met2 shapes of 0.14 x 2.00 um, the west pins met3 shapes of 2.00 x 0.30 um.
Their centres lie 1.00 um inside the edge (y = 1,203.96 um on the north edge, y = 1.00 um on the
south edge and x = 1.00 um on the west edge). The east edge has no pins.

North and south pins run from west to east and west pins from south to north. Within the buffer
manager, uplink egress and register port groups the ports follow in name order, with the bits of
a bus from 0 up. The clock and reset pins run ``mgmt_rst_n``, ``mgmt_clk``, ``core_clk``,
``core_rst_n`` from south to north, and ``core_clk`` enters at the height of the channel, where its
trunk runs east.

.. list-table::
   :header-rows: 1
   :widths: 20 14 8 22 18 18

   * - interface
     - edge, layer
     - pins
     - span (um)
     - first pin
     - last pin
   * - buffer manager
     - north, met2
     - 46
     - x 3,427.69 to 4,153.11
     - ``arrival_data[0]``
     - ``release_valid``
   * - uplink egress
     - south, met2
     - 25
     - x 3,434.13 to 4,146.67
     - ``depart_data[0]``
     - ``depart_valid``
   * - register port
     - west, met3
     - 80
     - y 20.74 to 453.22
     - ``reg_ack``
     - ``reg_write``
   * - clocks and resets
     - west, met3
     - 4
     - y 483.14 to 643.62
     - ``mgmt_rst_n``
     - ``core_rst_n``
   * - scan
     - west, met3
     - 18
     - y 697.34 to 1,174.02
     - ``scan_mode``
     - ``scan_out[7]``

The scan group runs ``scan_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[7]`` and
``scan_out[0]`` to ``scan_out[7]``. The pin file of the hand-off views gives each pin's edge,
layer and centre. The floorplan script places the pins, and the final revision's sign-off holds its
outline, pins, pin order and met5 straps to those of the base.


Power straps
============

The block's supply pins are horizontal met5 straps of ``VDD`` and ``VSS`` (``vccd1`` and ``vssd1``
of the SRAMs, ``VPWR`` and ``VGND`` of the cells). Each strap runs the whole width of the die, from
x = 0 to 4,181.40 um, and the abstract gives it a pin shape 1.6 um long at each end. The pitch and
positions are those of the chip's own straps, and the chip top places the block so that these
centres fall on them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 12 54

   * - net
     - straps
     - width
     - pitch
     - centres (y)
   * - ``VSS``
     - 20
     - 3.0 um
     - 60 um
     - 14.00, 74.00, ... 1,154.00 um
   * - ``VDD``
     - 20
     - 3.0 um
     - 60 um
     - 20.00, 80.00, ... 1,160.00 um

The abstract obstructs every layer from met1 to met5 over the whole block, so no wire of the chip
may cross it. The chip's straps must therefore stop at the west and east edges at these centres and
meet the block's straps there. Both edges must be connected, because the IR figure below was
measured with both ends fed. The SRAMs' inner ``vccd1`` rings can be reached only from met5, so the
block has no supply without these straps.

Inside the block, met4 stripes of 1.6 um at a pitch of 54.28 um join the met1 rails to the straps,
and via4 joins the straps to the SRAM rings. Each 32x512 macro is crossed by seven pairs of straps
and each 8x1024 macro by eight.


IR drop budget
==============

The block's share is the specification's 3% per rail, measured from the strap ends on its west and
east edges. The chip's drop from its pads to the block edge is the chip's own budget. The two drops
add, so the chip plans its own share on top of the block's.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - item
     - figure
     - source
   * - block's share
     - 3% per rail (54 mV at 1.80 V)
     - the specification
   * - SRAM power
     - Liberty power plus 3 mW for each SRAM (27 mW for the nine)
     - the specification
   * - feed points
     - the 20 strap ends of each rail at x = 1.00 um and at x = 4,180.40 um
     - sign-off configuration
   * - worst static drop
     - 0.662% (11.9 mV) at 79.3 mW on the workload run
     - eighth ECO round (Runs, record 24)

The drop is an estimate, because the SRAMs' power is their typical Liberty power plus the 3 mW each.


Clocks
======

``core_clk`` (75 MHz) reaches the core flops, the clock gates and the SRAM clock pins. A trunk of
clkbuf_16 cells, one every 300 um, carries it from the west pin along the channel to the roots of
the tree. ``mgmt_clk`` (25 MHz) reaches only the register port's flops in the west end. The two
clocks are asynchronous.

The Liberty views give the insertion delay from each clock pin to the block's registers, at the
earliest and the latest register, for the rising edge. The falling edge differs by up to 0.12 ns.
The figures are from the views of the base's eighth ECO round (Runs, record 24).

.. list-table:: Insertion delay in the Liberty views (ns)
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - corner
     - ``core_clk`` min
     - ``core_clk`` max
     - ``mgmt_clk`` min
     - ``mgmt_clk`` max
   * - ss_100C_1v60
     - 5.699
     - 6.754
     - 2.802
     - 2.867
   * - tt_025C_1v80
     - 3.234
     - 3.779
     - 1.583
     - 1.606
   * - ff_n40C_1v95
     - 2.141
     - 2.474
     - 1.051
     - 1.071

The project's clock check measures ``core_clk`` over its registers and SRAM clock pins, and the
offset of the port registers (those on the buffer manager and uplink egress paths) from the mean
arrival. It times from a sky130_fd_sc_hd__buf_4 at the port, as the SDC sets, so its arrivals lie
0.21 ns (ss), 0.11 ns (tt) and 0.07 ns (ff) later than the Liberty's, which count from the pin.

.. list-table:: ``core_clk`` arrivals in the clock check, eighth ECO round (ns)
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - corner
     - earliest
     - latest
     - skew
     - mean arrival
     - worst port register
   * - ss_100C_1v60
     - 5.909
     - 6.963
     - 1.055
     - 6.441
     - -0.352
   * - tt_025C_1v80
     - 3.346
     - 3.891
     - 0.545
     - 3.631
     - -0.190
   * - ff_n40C_1v95
     - 2.213
     - 2.546
     - 0.334
     - 2.387
     - -0.115

The skew at ss is over the specification's 0.7 ns (see `Open items`_); the port registers lie
within 0.352 ns of the mean at ss since the fifth round's clock delay cells, and at tt and ff both
are within their limits. (Run 16 before the ECO rounds: 0.842 ns of skew and port registers within
0.451 ns at ss; fourth round: 1.056 ns and 0.529 ns.) The top
balances its own tree to the block's insertion delay at its clock pins.


Resets
======

- ``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low. Each is released through a
  two-flop synchronizer in its own domain, which ``scan_mode`` bypasses. Either may be asserted
  alone.
- A core reset drops every queued cell and returns all 1,024 handles (the fill counter restarts at
  0). The buffer manager and the uplink egress must be reset with ``core_rst_n``, so that no handle
  is held on both sides. Contracts survive a core reset.
- After a core reset the block clears its tables for 512 cycles with its ports not ready. The first
  ``free_valid`` marks the end, and software then sets CONTROL.enable.
- A management reset alone leaves the traffic running and aborts only the register access in
  flight.


Scan
====

Every flop is a scan flop. The chains are stitched by location after global placement. The
``core_clk`` flops are cut into seven bands by height, chain 0 the southernmost, and each chain runs
east along the upper half of its band and back west along the lower half, so both of its ends lie
near the west pins. No chain mixes the two clocks. The flop counts are from the scan flush of run
16; the final revision's seven ``core_clk`` chains hold 1,004 flops each (run 19).

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 48

   * - chain
     - clock
     - flops
     - ports
   * - 0 to 6
     - ``core_clk``
     - 952 to 953 each
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``mgmt_clk``
     - 78
     - ``scan_in[7]``, ``scan_out[7]``

- ``scan_mode`` = 1 bypasses the reset synchronizers and holds the SRAM chip selects inactive. The
  SRAMs are not tested through the chains.
- ``scan_en`` = 1 shifts the chains and enables the clock gates.
- Each ``scan_out`` leaves through an and2 with ``scan_mode``, so it is low in functional use.
- In the shift mode both clocks run at 40 ns.


Port budgets
============

The block is constrained to the specification's budgets in the function mode. The minimum delays are
0 ns. Inputs are driven by sky130_fd_sc_hd__buf_4 and outputs load 20 fF. In the shift mode every
port has 20 ns, half the 40 ns period, each way. The top must keep its own delays to the block
within these budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 18 18

   * - interface
     - ports
     - clock
     - input delay
     - output delay
   * - buffer manager
     - ``arrival_*``, ``free_*``, ``release_*``
     - ``core_clk``
     - 6.0 ns
     - 6.0 ns
   * - uplink egress
     - ``depart_*``
     - ``core_clk``
     - 5.3 ns
     - 6.7 ns
   * - register port
     - ``reg_*``
     - ``mgmt_clk``
     - 20.0 ns
     - 20.0 ns
   * - scan, chains 0 to 6
     - ``scan_in[0..6]``, ``scan_out[0..6]``
     - ``core_clk``
     - 6.667 ns
     - 6.667 ns
   * - scan, chain 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``mgmt_clk``
     - 20.0 ns
     - 20.0 ns

``scan_en`` and ``scan_mode`` are held at 0 in the function mode. The reset ports are bounded to
one ``core_clk`` period (13.333 ns, and 40 ns in the shift mode) from the port, without clock
latency and without a removal check, because each is released through its synchronizer.

Both SDC files source /opt/signoff/sdc.tcl, a file of Tcl procedures installed with the sign-off
tool and not part of the views. Its ``at_mean_arrival`` gives each port delay a reference pin,
which is the register clock pin nearest the mean clock arrival over the block's registers at every
corner. The delays are therefore set relative to the layout's mean clock arrival (see `Clocks`_),
and the port registers lie within 0.529 ns of it at ss (fourth ECO round of run 16). The Liberty
models need neither that file nor the SDC, because their arcs include the block's clock tree. For
flat timing with the netlist and SPEF, the top must source that file, or set each reference from
the mean arrivals in `Clocks`_.


Hand-off views
==============

``make views`` writes the base's views into build/pnr/views, and ``make final-views`` writes the
final revision's into build/final/pnr/views. Both take the revision's routed database and GDS and
end with a check of the whole set. The corners are ss_100C_1v60 (ss), tt_025C_1v80 (tt) and
ff_n40C_1v95 (ff). The insertion delays in these notes were read from the views of the base's
eighth ECO round; both revisions' views of the closing run build and pass the same check (59 of
59; Runs, record 24).

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - contents
   * - shaper.gds
     - the routed layout
   * - shaper.lef
     - the abstract: outline, signal pins, the ``VDD`` and ``VSS`` straps as supply pins, and
       obstructions of every layer from met1 to met5 over the whole block
   * - shaper_ss.lib, shaper_tt.lib, shaper_ff.lib
     - timing models of the function mode, one corner per session, written without a driving cell
       or load at the boundary, with ``VDD`` and ``VSS`` as supply pins
   * - shaper.v
     - the netlist with the scan chains stitched
   * - shaper_pg.v
     - the same netlist with supply connections
   * - shaper_ss.spef, shaper_tt.spef, shaper_ff.spef
     - parasitics extracted with the kit's max, nominal and min rules, for flat timing
   * - shaper_func.sdc, shaper_shift.sdc
     - the block's constraints of the function and shift modes
   * - shaper_pins.csv
     - name, direction, edge, layer and centre of every signal pin

- There is no model of the shift mode. The top times scan shift flat, with the netlist, the SPEF
  and shaper_shift.sdc.
- The arcs through the SRAMs rest on their typical-only views, so the models' SRAM paths are
  estimates.
- The abstract carries no antenna gate or diffusion areas on its pins, so the top must add them for
  its own antenna check.


Open items
==========

The sign-off of each revision lists these misses with their figures (signoff/pending). The row on
antenna areas concerns the views alone.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - item
     - figure
     - run
   * - clock skew
     - 1.055 ns at ss against 0.7 ns (0.545 ns at tt, 0.334 ns at ff); setup (+0.065 ns at ss) and
       hold (+0.049 ns at ff) are met, no pin is over a slew, load or fanout limit, no net is
       over the antenna rule, and the port registers lie within 0.352 ns of the mean at ss
     - eighth ECO round (Runs, record 24)
   * - die area
     - 5,038,420 um2 against at most 3,900,000 um2 (design review, finding R17)
     - run 16
   * - utilization
     - 15.7% at placement (364,895 um2 of cells over 2,330,177 um2) against about 43%
     - run 16 after placement
   * - E path
     - 84% of the period into the scheduler's stage 3 (1.726 ns of slack) and 84% from it, against
       80%
     - run 20 after placement (Runs, record 26)
   * - antenna areas in the abstract
     - none on the signal pins of shaper.lef
     - views of the eighth ECO round (Runs, record 24)
   * - final revision
     - setup +0.077 ns at ss and hold +0.052 ns at ff are met, no pin is over a slew, load or
       fanout limit, no antenna net, port registers within 0.439 ns of the mean at ss; clock skew
       1.402 ns at ss and 0.867 ns at tt against 0.7 ns (latest sink contract 0's SRAM clock pin);
       the same outline, pins and met5 straps as the base ([frozen] passes)
     - ninth ECO round (Runs, record 25)
