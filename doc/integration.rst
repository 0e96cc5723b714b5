Integration notes
=================

``sru`` upscales one plane of a reduced-width AV1 reconstruction to full width, gathers Wiener and self-guided statistics for every 64x64 restoration unit and sends one 256-bit record per unit with the fitted filters. Its streams run on ``clk`` at 833 ps (1.2 GHz), or at 943 ps (1.06 GHz) in the slower grade, which is the same layout, and firmware configures it over an AXI4-Lite slave on ``axi_clk``, which is ``clk`` divided by 2. It is a flat hard macro in ASAP7 that uses M1 to M7, and one is placed in each of the chip's four encoder cores.

Release 4.0 adds the derivative ``sru_dual``, with two self-guided candidates, as a second macro (section "Derivative ``sru_dual``" below), and keeps ``sru`` as release 3.0 built it, with the same views. Release 3.0 is a new layout of release 2.0's function that closes at 833 ps (1.2 GHz) and serves the 1.06 GHz grade as well, with the same outline, pins, pin order and supply straps (section "Release 3.0" below). Layout figures in these notes are release 3.0's (runs/release-3.0.rst) unless another run is named. Releases 1.0, 1.1, 1.2 and 2.0 are commits ca66042, 2dda9fc, 79cc5db and c79e3ae.

Placement
---------

The die is 221.184 x 146.880 um (32,488 um2), with the block's core inside a 2.16 um margin on every side (216.864 x 142.560 um). The margin is the smallest step that holds whole rows (0.27 um) and whole M4 tracks (0.048 um). The width is 128 steps of 1.728 um, each a whole number of sites (0.054 um), M5 tracks (0.048 um) and reserved M7 periods (0.192 um), and the height is 68 steps of 2.16 um. The outline has been fixed since the RTL freeze (the plan, section "Floorplan").

We recommend placing the origin of the macro on a multiple of 1.728 um in x and 2.16 um in y of the core's grid. With the kit's track offsets (0.012 um on M4 and M5, 0.016 um on M7) every signal pin then lies on a core track, the reserved M7 tracks fall on the core's bus tracks (one M7 track in three from the core's first), and the outline lies on whole sites and rows.

Orientation
~~~~~~~~~~~

Only the orientations that keep the layers' directions can be used, because the pins lie on M4 and M5 and the reserved tracks on M7, each in its preferred direction. We recommend R0, the orientation that the pins were planned for and the only one that was built and checked.

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 14 48

   * - Orientation
     - West pins (input streams)
     - East pins (results, AXI)
     - South pins (clocks, resets, scan)
     - Notes
   * - R0
     - west
     - east
     - south
     - Recommended.
   * - MY
     - east
     - west
     - south
     - The core's data flow must then run east to west. At every x that keeps the reserved M7 tracks on the core's bus tracks, the 21 south pins lie half an M5 pitch (0.024 um) off the core's M5 tracks.
   * - MX
     - west
     - east
     - north
     - The clock, reset and scan pins face north. The M4 pins lie on the core's tracks only if the origin is moved by 0.024 um in y, for example to a multiple of 2.16 um plus 1.08 um.
   * - R180
     - east
     - west
     - north
     - Both of the above. Not recommended.

R90, R270, MX90 and MY90 turn the layers and cannot be used.

Keep-out
~~~~~~~~

The core must leave a placement halo of 0.54 um on each side of the outline. It needs no routing keep-out.

- The abstract blocks M1 to M6 over the whole outline, and the signal pins are stubs of 0.024 x 0.084 um at the die edge, so a pin can be reached only along its layer from outside. The core's rows must stop short of the outline so that their M1 and M2 rails keep their spacing to the obstruction and each pin's wire has room to drop to the cell that drives or receives it.
- 0.54 um is ten sites and two rows. The block keeps the same halo around its SRAMs, whose pins are the same M4 stubs, and its router finished them without a violation.
- M7 needs no more room. The abstract's M7 strips stop 0.048 um from each reserved track (half the 0.032 um wire plus the 0.032 um spacing of M7), so core wires on the same M7 lattice can run next to the west and east edges.

Position in the core
~~~~~~~~~~~~~~~~~~~~

The block is placed where its data flow runs west to east through the encoder core, and the port budgets of its constraints assume these neighbours.

- CDEF sits against the west edge. It drives the reconstruction and boundary streams with 380 ps of the 833 ps period outside the block, enough for a register and a short wire.
- Frame fetch drives the source stream from further away, with 470 ps outside.
- The consumer of the result records (420 ps outside) and the AXI4-Lite interconnect (940 ps outside in the 1,666 ps ``axi_clk`` period) sit on the east side.
- The clock divider, the reset controls and the scan controller sit to the south.

Pins
----

Every signal pin is a 0.024 x 0.084 um stub that touches its edge and lies on a track of its layer. The M4 pins are centred on y = 0.012 + k x 0.048 um and the M5 pins on x = 0.012 + k x 0.048 um from the macro's origin. No pin lies on the north edge, and nothing of the block lies above M7. The table is measured from the LEF abstract of release 3.0, which equals release 2.0's (295 signal pins and the two supply nets). Up to release 3.0 it gave older places for ``bnd_*``, ``rst_n``, ``scan_en``, ``clk`` and ``axi_rst_n``, which the abstracts of releases 2.0 and 3.0 do not hold.

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 8 8 50

   * - Port group
     - Side
     - Layer
     - Inputs
     - Outputs
     - Place along the edge (um)
   * - ``bnd_*``
     - west
     - M4
     - 33
     - 1
     - y 105.360 to 121.224
   * - ``rec_*``
     - west
     - M4
     - 33
     - 1
     - y 49.680 to 65.544
   * - ``src_*``
     - west
     - M4
     - 33
     - 1
     - y 33.360 to 49.224
   * - ``res_*``
     - east
     - M4
     - 1
     - 65
     - y 59.760 to 90.984
   * - ``s_axi_*``
     - east
     - M4
     - 65
     - 41
     - y 2.160 to 59.304
   * - ``rst_n``
     - south
     - M5
     - 1
     - 0
     - x 108.252
   * - ``scan_en``
     - south
     - M5
     - 1
     - 0
     - x 110.172
   * - ``clk``
     - south
     - M5
     - 1
     - 0
     - x 122.172
   * - ``axi_rst_n``
     - south
     - M5
     - 1
     - 0
     - x 125.532
   * - ``axi_clk``
     - south
     - M5
     - 1
     - 0
     - x 132.252
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 8
     - 8
     - x 14.652 to 206.652, in pairs with ``scan_out[k]`` 0.48 um east of ``scan_in[k]``
   * - ``VDD``
     - over the core
     - M7
     - 41 straps
     -
     - x 3.728 + k x 5.376, y 2.151 to 144.729
   * - ``VSS``
     - over the core
     - M7
     - 41 straps
     -
     - x 3.536 + k x 5.376, y 2.151 to 144.729

Reserved M7 tracks
------------------

One M7 track in three, counted from the die's west edge, is left to the encoder core's buses over the whole height of the block. M7 runs north to south at a pitch of 0.064 um, and the kit's first M7 track lies 0.016 um from the west edge. The reserved tracks are therefore at x = 0.016 + k x 0.192 um for k = 0 to 1,151, the last at 221.008 um, and the core may use all 1,152 of them.

- The block's router has only the two other tracks of each period, at 0.080 and 0.144 um plus multiples of 0.192 um. In release 2.0's layout none of the 7,325 routed M7 wire points lies on a reserved track, and the power straps sit on router tracks.
- The abstract cuts its M7 obstruction into 1,152 strips, each from 0.048 um east of a reserved track to 0.048 um west of the next. Each reserved track keeps a window of 0.096 um, room for one wire of the minimum width (0.032 um) with its spacing on either side, so a bus wire on these tracks must have the minimum width.
- Nothing of the block lies on M8 or M9, so the core may route both over the whole block.

Power
-----

The supply pins are the block's M7 straps. Each net has 41 straps of 0.032 um, the width that M7 allows in the 0.096 um between two reserved tracks, at a pitch of 5.376 um (28 reserved periods). They run north to south from y = 2.151 to 144.729 um, over the block's core only. The ``VDD`` straps lie at x = 3.728 + k x 5.376 um and each ``VSS`` strap 0.192 um west of its ``VDD`` strap, in the neighbouring gap. Inside the block the straps feed M6 and M5 straps about 5.4 um apart and the M1 and M2 rails of each row.

The core's grid reaches the straps from M8. M8 runs east to west, so each M8 strap crosses all the M7 straps whatever its pitch, and the core drops V7 cuts onto the straps of its net where they cross. A V7 cut is 0.032 um, as wide as the strap, and the kit asks for no M7 enclosure across it, so one column of cuts fits. M9 runs north to south like the straps and reaches them only through M8, so its pitch need not follow the straps. The pitch of M8 over the block sets how far the block's current runs along the narrow straps (the kit's M7 is 0.401 ohm per square, 12.5 ohm per um of strap). We estimate that for 60 mW of block power, shared evenly among the 41 straps of a net, an M8 pitch of 10.8 um per net adds about 0.4% of the supply midway between two M8 straps, and a pitch of 5.4 um about 0.1%. We therefore ask for an M8 pitch of at most 10.8 um per net over the block.

The read-back of the views (``make views-check``) places the macro from the LEF abstract alone in a wrapper, with its origin at (8.64, 8.64) um, and builds such a grid over it with OpenROAD's pdngen. We chose the straps in the table as a core would lay them over the block. The M8 pitch is the largest that we ask for and a whole number of rows (2.16 um) and of M8 tracks (0.08 um). Straps of 1.6 um then take 30% of M8 over the block and leave 3.8 um between neighbours for the core's wires. M9 meets the block only through M8, so its pitch is twice that of M8. The V7 cut pitch is the cut width plus the V7 spacing (0.032 + 0.046 um).

.. list-table::
   :header-rows: 1
   :widths: 10 14 20 36 20

   * - Layer
     - Width (um)
     - Pitch per net (um)
     - Cuts to the layer below
     - Cut pitch (um)
   * - M8
     - 1.6
     - 10.8
     - V7, onto the block's M7 straps
     - 0.078
   * - M9
     - 1.6
     - 21.6
     - V8, onto M8
     - 0.114

Every supply strap lies inside one of the abstract's M7 strips of OBS, and pdngen still drops cuts onto each of them. On the hand-off views each ``VDD`` strap takes 273 V7 cuts (13 whole crossings of 21 cuts) and each ``VSS`` strap 277, with 4 more where an M8 strap overlaps the north end of the straps. A strap of 142.578 um meets at least 13 whole M8 straps of its net at this pitch, whatever the offset of the core's grid. ``check_power_grid`` finds the wrapper's ``VDD`` and ``VSS`` grids each in one piece. It joins all shapes of one block pin through a single node, so the read-back also fails on any strap that takes no V7 cut.

The block's own static IR drop in release 3.0's sign-off run is 0.84% (5.9 mV) on VDD and 0.86% (6.0 mV) on VSS at 833 ps, against the specification's 3% per rail. In the same run the block draws 54.97 mW on the bench's sustained workload at TT (0.70 V, 25 C) at 833 ps, and 1,186 nJ for the whole workload. Both are estimates, because the SRAMs have only typical views and each of the five SRAMs was counted at 2.5 mW. The drop was computed with each M7 strap held at the supply along its whole length, so the drop in the core's M8 and M9, in the V7 cuts and along the straps between two M8 straps adds to it. The core's grid must therefore be budgeted for the remaining 2.14% of the supply. The block carries 145 pF of decap cells beside its clock buffers, stall and broadcast drivers and SRAM pins (doc/plan.rst, "Decoupling capacitance"). That is far below what its clock-edge burst would need on local charge alone, so the core's grid and decap carry the burst. No dynamic drop analysis of the block was run.

Clocks
------

``clk`` runs at 833 ps (1.2 GHz), or at 943 ps (1.06 GHz) in the slower grade. ``axi_clk`` comes from a divide by 2 of ``clk`` in the encoder core, and each of its rising edges is aligned with every other rising edge of ``clk``. The block times every transfer between the two domains as a synchronous path and has no synchronizer between them, so the alignment at the pins is a requirement.

The crossing paths set the skew allowed between the two pins. The functional constraints add 25 ps to the uncertainty of every path between the two clocks, for setup and hold (``constraints/sru_func.sdc``, from release 2.0; release 1.2 added it in its sign-off alone), so repair sees the allowance and the sign-off command times it at each corner. Release 3.0's sign-off passes hold at FF over every path, crossings included, with +5.7 ps on its worst, a scan input of the window-row capture. In the flow's report after the ECO stage the crossings keep 20.5 ps of hold beyond the allowance from ``clk`` to ``axi_clk`` and 27.3 ps from ``axi_clk`` to ``clk``. The integrator therefore keeps ``|axi_clk arrival - clk arrival|`` under 25 ps at the pins, at each corner, and in scan capture cycles as well as in functional mode.

The block's clock trees are balanced against each other at the crossing registers. In release 3.0 ``clk`` reaches the flip-flops 207.5 to 239.2 ps after its pin at SS (mean 219.6 ps) and ``axi_clk`` 228.0 to 241.4 ps (mean 238.3 ps), by the flow's report with both corners loaded. At FF the means are 114.2 and 117.7 ps. The sign-off run, one corner at a time, gives mean arrivals of 204.1 ps for ``clk`` and 222.6 ps for ``axi_clk`` at SS. The 124 spare flip-flops sit behind their groups' closed gates and take no edge. The Liberty views carry these delays in the timing of the ports.

In scan shift both clocks run at 200 MHz from the tester, in phase and at the same rate.

Resets
------

``rst_n`` and ``axi_rst_n`` are active low and asynchronous at the pins. Each reaches only the first stage of a two-flop synchronizer of plain flip-flops in its domain, so either can be driven from any source and in any phase of the clocks. The synchronizer passes assertion and release two edges late, and a reset ends on the third edge of its domain's clock after the pin rises. The interface specification, section "Clocks and resets", gives the full behaviour.

.. list-table::
   :header-rows: 1
   :widths: 12 50 14 24

   * - Reset
     - What it does alone
     - Minimum length
     - First access after it
   * - ``rst_n``
     - Ends the running column and empties the input buffers, pipeline, unit slots, solver and result buffer. The stream ready outputs and ``res_valid`` are low from the second ``clk`` edge after the fall until the reset has ended. A START not yet taken is dropped. The configuration registers keep their values. A record that was leaving is abandoned, so the result consumer must be reset with ``rst_n``.
     - 8 ``clk`` cycles
     - Any transfer in the ``clk`` cycle after the reset ends.
   * - ``axi_rst_n``
     - Returns the RW registers to their reset values and drops the AXI ready and valid outputs. A column already taken runs to its end and sends its records. A START not yet taken is dropped. RECORDS, SPAN_CYCLES and STATUS are kept. A write accepted on the first two ``axi_clk`` edges after the fall may still take effect.
     - 4 ``axi_clk`` cycles
     - Any AXI transfer in the ``axi_clk`` cycle after the reset ends.
   * - both
     - Resets both domains, in either order of assertion and release. The block is then in its reset state whatever it was doing. Both are required after scan shift.
     - as above
     - As above, for each domain.

Shorter pulses are not supported.

Streams
-------

A transfer takes place on a rising edge of ``clk`` where valid and ready are both high. A source never withdraws valid or changes data before the transfer. ``rec_ready``, ``bnd_ready`` and ``src_ready`` come from registers and do not depend on the valid inputs.

The three input streams are independent. The block never makes one stream wait for a transfer on another beyond its own buffering, except as the rules below state, and the upstream blocks must never hold one stream back until another has been accepted.

- No word of a column is accepted before its START has been taken, and no word beyond the column's last is accepted until the next START has been taken.
- The boundary rows of a column's first stripe edge are accepted once the column has started.
- The boundary rows of each later edge are accepted only after the window has left the previous edge (after centre row ``e+2`` of that edge), because the block stores one edge's rows at a time.

Each input stream has a three-word skid buffer with a registered ready, and the buffers go on accepting while the pipeline waits. Within a column the block forms one upscaled sample every ``clk`` cycle, across row starts, stripe edges and plane edges, as long as every stream delivers in time, the rows are cut as the interface specification states (section "Input streams"), and no unit slot waits for the solver or the result stream. A row of ``N = AL + W + AR`` cycles needs ``ceil(U/3)`` reconstruction words and ``ceil(W/3)`` source words, and a column takes ``H + 3`` row times and at most 83 cycles more to start and drain (the interface specification, section "Throughput"). On the bench's sustained workload the block makes 1000 upscaled samples per 1000 cycles (``bench_upscaled_per_kcycle`` in the record of sign-off run signoff-2). In the chip the rate of each column can be read back from SPAN_CYCLES when firmware writes the next START only after reading RUNNING as 0 (the interface specification, section "Throughput").

The result stream sends one record of four 64-bit beats per restoration unit, beat 0 first. Records of a column leave in unit-row order and, within a unit row, in unit-column order, and records of successive columns leave in the order of their STARTs. ``res_data`` holds its value while ``res_valid`` is high and ``res_ready`` is low. A consumer that holds ``res_ready`` low stops the solver at once, and the pipeline and then the input streams stop only when the next unit needs a slot that the solver has not yet freed. No record is lost. The record layout is given in the interface specification, section "Result stream".

Scan
----

The block has eight chains, each from ``scan_in[k]`` to ``scan_out[k]``, and no chain crosses clocks. ``scan_en`` high shifts the chains and holds the clock gates open through their test enable. Each chain's ``scan_in`` and ``scan_out`` pins lie side by side on the south edge. In functional mode ``scan_en`` must be low. The four reset synchronizer flip-flops stay off the chains. The kit's scan flip-flops have only an inverted output and the chains hold no inverter, so a chain inverts when it holds an odd number of flip-flops. The chains below are measured on release 3.0's layout. They hold 11,927 of the block's 12,055 flip-flops, all but the four synchronizer flip-flops and the 124 spares.

====== =========== ============ ================================
Chain  Clock       Flip-flops   ``scan_out`` against ``scan_in``
====== =========== ============ ================================
0      ``clk``     1,673        inverted
1      ``clk``     1,674        same
2      ``clk``     1,673        inverted
3      ``clk``     1,674        same
4      ``clk``     1,673        inverted
5      ``clk``     1,674        same
6      ``clk``     1,674        same
7      ``axi_clk`` 212          same
====== =========== ============ ================================

To return from shift to functional mode, ``scan_en`` is taken low and both resets are applied for their minimum lengths before the first functional transfer.

Derivative ``sru_dual``
-----------------------

``sru_dual`` is the block with two self-guided candidates, for encoder cores that choose between two parameter sets per frame. It is a macro of its own beside ``sru``: LEF macro, GDS cell, Liberty cell and netlist module ``sru_dual``, built by ``make LEVEL=sru_dual`` into build/sru_dual, with its views under build/sru_dual/views named ``sru_dual.lef``, ``sru_dual_slow.lib`` and so on. Everything in these notes holds for it except what this section states. Its figures come from release 4.2's sign-off run and views (runs/release-4.2.rst).

Its ports, streams, registers and cycle behaviour are ``sru``'s (doc/interface.rst). The record's candidate-1 fields carry candidate 1's fit, and ID reads 0x5352_0103 from release 4.1 (0x5352_0102 in release 4.0), whose bits 9:8 give the candidate count less one and bits 7:0 the version (doc/interface.rst, "Versions").

Outline and pins
~~~~~~~~~~~~~~~~

The die is 254.016 x 172.800 um (43,894 um2), with the core inside the same 2.16 um margin (249.696 x 168.480 um). The width is 147 steps of 1.728 um and the height 80 steps of 2.16 um, so the placement grid, orientations and keep-out of ``sru`` apply unchanged. The reserved M7 tracks lie at x = 0.016 + k x 0.192 um for k = 0 to 1,322.

The 295 signal pins are ``sru``'s, on the same sides and layers and in the same order along each edge, spread over the derivative's edges:

.. list-table::
   :header-rows: 1
   :widths: 18 9 7 8 8 50

   * - Port group
     - Side
     - Layer
     - Inputs
     - Outputs
     - Place along the edge (um)
   * - ``bnd_*``
     - west
     - M4
     - 33
     - 1
     - y 127.440 to 146.472
   * - ``rec_*``
     - west
     - M4
     - 33
     - 1
     - y 58.320 to 77.352
   * - ``src_*``
     - west
     - M4
     - 33
     - 1
     - y 38.736 to 57.768
   * - ``res_*``
     - east
     - M4
     - 1
     - 65
     - y 75.600 to 113.064
   * - ``s_axi_*``
     - east
     - M4
     - 65
     - 41
     - y 2.448 to 75.048
   * - ``rst_n``
     - south
     - M5
     - 1
     - 0
     - x 143.004 (145.884 in release 4.1)
   * - ``scan_en``
     - south
     - M5
     - 1
     - 0
     - x 152.220
   * - ``clk``
     - south
     - M5
     - 1
     - 0
     - x 152.796
   * - ``axi_rst_n``
     - south
     - M5
     - 1
     - 0
     - x 183.900
   * - ``axi_clk``
     - south
     - M5
     - 1
     - 0
     - x 184.476
   * - ``scan_in``, ``scan_out``
     - south
     - M5
     - 8
     - 8
     - x 16.860 to 237.468. ``scan_out[k]`` lies 0.576 um east of ``scan_in[k]``, except 15.552 um for chain 3 (``scan_in[3]`` at 115.356) and 1.728 um for chain 4, as in release 4.0. Release 4.1 had ``scan_in[1]`` and ``scan_out[1]`` 0.576 um further east (43.356 and 43.932), ``scan_in[3]`` 13.824 um (129.180), and ``scan_out[3]`` and ``scan_in[4]`` 0.576 um (131.484 and 132.060)
   * - ``VDD``
     - over the core
     - M7
     - 47 straps
     -
     - x 3.728 + k x 5.376, y 2.151 to 170.649
   * - ``VSS``
     - over the core
     - M7
     - 47 straps
     -
     - x 3.536 + k x 5.376, y 2.151 to 170.649

Power
~~~~~

The straps keep ``sru``'s width and pitch, so the core's M8 and M9 straps over the block follow the same rules (Power). In the read-back, with M8 at 10.8 um per net, each ``VDD`` strap takes 315 V7 cuts and each ``VSS`` strap 336, and each grid is in one piece. The block's own static drop in release 4.3's sign-off run is 0.94% (6.5 mV) on VDD and 0.92% (6.4 mV) on VSS, with each of the seven SRAMs at 2.5 mW, so the core's grid may take the remaining 2.06% of the supply. The worst VDD node lies at a leaf clock buffer of the centre band (152.2, 134.7 um) and the worst VSS node at a leaf clock buffer of candidate 0 (84.3, 34.0 um). In the same run the block draws 72.27 mW on the sustained workload at TT at 943 ps, 1,787 nJ for the whole workload. Both are estimates on typical-only SRAM views. It carries 61 spare groups with ``sru``'s contents and 199.0 pF of decap in 58,523 cells (doc/plan.rst, "Derivative ``sru_dual``").

Clocks and scan
~~~~~~~~~~~~~~~

``clk`` runs at 943 ps (1.06 GHz) and ``axi_clk`` at 1886 ps, and the hand-off functional SDC holds 943. The port delays and the 25 ps allowance between the two clock pins are ``sru``'s. The hand-off shift SDC is ``sru``'s, with its reset bound of 833 ps, tighter than the derivative needs. From release 4.3 the clock of ``sru_dual`` follows a structure built from the floorplan (doc/plan.rst, "Derivative ``sru_dual``", "Clock tree"). At SS ``clk`` reaches the flip-flops 231.9 to 312.0 ps after its pin (mean 268.9 ps) and ``axi_clk`` 245.8 to 266.9 ps (mean 260.5 ps), by the sign-off run, against 204.1 and 222.6 ps on average in ``sru``. At FF the means are 173.1 and 144.6 ps. The slow Liberty view gives ``clk`` 215.9 to 309.0 ps and ``axi_clk`` 232.0 to 263.3 ps, the fast view 137.9 to 190.3 and 127.0 to 146.4 ps, and the views carry these delays in the timing of the ports. Release 4.2's trees reached the flip-flops about 115 ps later at SS (Release 4.3), so a core balanced to release 4.2's views must take release 4.3's. ``make views-timing`` gives +144.3 ps of setup at SS (``rec_valid``) and +20.4 ps of hold at FF (``s_axi_wdata[14]``) in functional mode, and +82.2 ps of hold at FF (``scan_out[6]``) in shift, estimates with ideal clocks at the wrapper's ports.

The eight chains hold 16,026 flip-flops: 2,259 on each of chains 0 to 5, 2,260 on chain 6 and 212 on chain 7 (``axi_clk``). Chains 0 to 5 hold an odd number of flip-flops and invert, and chains 6 and 7 do not. Release 4.0's chains held 15,772 (2,222 on chain 0, 2,223 on chains 1 to 6), so a test program must take the new lengths and inversions. The four synchronizer flip-flops and the 122 spare flip-flops stay off the chains.

Release 4.3
-----------

Release 4.3 is release 4.2 with a new clock tree in ``sru_dual``. Its RTL, netlist, pins and LEF abstract are release 4.2's, which are release 4.0's pins byte for byte, so a core that placed release 4.2 connects release 4.3 unchanged. The clock structure is built from the floorplan (doc/plan.rst, "Derivative ``sru_dual``", "Clock tree"), and the flip-flops are clocked about 115 ps earlier at SS and 30 ps earlier at FF:

============================== ======================= =======================
Mean arrival after the pin     release 4.2             release 4.3
(sign-off, range in brackets)
============================== ======================= =======================
``clk`` at SS                  385.1 (358.8 to 401.0)  268.9 (231.9 to 312.0)
``axi_clk`` at SS              402.1 (397.3 to 403.7)  260.5 (245.8 to 266.9)
``clk`` at FF                  203.4 (181.6 to 219.8)  173.1 (152.9 to 193.0)
``axi_clk`` at FF              215.4 (213.0 to 220.3)  144.6 (133.8 to 148.2)
============================== ======================= =======================

A core balanced to release 4.2's views must take release 4.3's, whose timing arcs carry the new arrivals (Clocks and scan). The skew among the flip-flops grew from 42.2 to 80.1 ps, which the block's own timing closes, and the skew at the port registers stays within sign-off's bound. The GDS, the netlist, the Liberty views and the SPEF are new. ``sru``'s views are release 4.2's.

The trunk's vertical runs use M7 on free tracks, and every free M7 track lies beside a track reserved for the core's buses. The core should run no switching bus in parallel with them on the neighbouring reserved tracks. Their places in release 4.3's layout, in um:

============== ======== ================ ============== ======== ================
Net            x        y                Net            x        y
============== ======== ================ ============== ======== ================
root to stem   152.976  4.2 to 85.6      centre band    133.968  57.4 to 86.4
west band      24.080   57.4 to 86.3     centre band    135.504  86.4 to 125.3
west band      14.928   86.3 to 121.0    candidate 1    177.488  53.9 to 125.4
window band    52.880   57.4 to 85.6     candidate 1    175.056  125.4 to 127.9
window band    63.632   85.6 to 121.2    east band      228.560  38.0 to 86.9
candidate 0    88.848   53.1 to 86.7     east band      227.472  86.9 to 106.4
candidate 0    91.472   86.7 to 118.0
============== ======== ================ ============== ======== ================

Release 4.2
-----------

Release 4.2 is release 4.1's function with ``sru_dual``'s pins back at release 4.0's places. Its floorplan takes every signal pin from a table of release 4.0's abstract, and the LEF abstract of ``sru_dual`` is release 4.0's byte for byte (runs/release-4.2.rst, "Views"). A core that placed release 4.0 of ``sru_dual`` connects release 4.2 unchanged, and one that took release 4.1 connects ``rst_n`` and the five scan pins of chains 1, 3 and 4 at their release 4.0 places again (table above). RTL, ID (0x5352_0103), records, registers, port budgets and the hand-off SDCs are release 4.1's. The block was laid out again from release 4.1's netlist, so the GDS, the netlist, the Liberty views and the SPEF change, and the clock insertion delays with them (Clocks and scan). ``sru``'s views are release 4.0's, which are release 3.0's.

Release 4.1
-----------

Release 4.1 changes ``sru_dual`` alone. Its solver keeps the unit-sum word that it works on in a copy of its own, so segment updates of other units no longer make it read the word again, and a luma unit's solve takes at most 394 cycles instead of 515 (doc/plan.rst, "Solver" of the derivative). ID reads 0x5352_0103. Records, registers, ports, pin sides and order, outline and port budgets are release 4.0's, and the layout is built again with release 4.0's floorplan scripts, so every mask of ``sru_dual`` changes. Its LEF abstract keeps the outline, the obstructions and every pin but six. The floorplan lets the pin placer choose places on the derivative's edges and then deals them out in ``sru``'s order (doc/plan.rst, "Derivative ``sru_dual``"), and with the changed netlist it chose other places for six pins of the south edge: ``rst_n`` moved 2.88 um east, and five scan pins of chains 1, 3 and 4 moved 0.576 to 13.824 um (table above). We compared the abstract with release 4.0's, rebuilt from commit fcfc643 with the same SHA-256, line by line, and found no other difference. The encoder core must therefore connect those six pins at their new places; the clock pins, ``scan_en``, ``axi_rst_n`` and every pin of the west and east edges stay where they were. Release 4.2 puts them back (above). ``sru``'s RTL, netlist and views are release 4.0's, which are release 3.0's.

Release 3.0
-----------

Release 3.0 is a new layout of release 2.0's function, closed at 833 ps (1.2 GHz) with ``axi_clk`` at 1666 ps, and every mask changes. ID still reads 0x5352_0002, and the ports, registers, cycle behaviour and latencies are release 2.0's. No pipeline stage was added: timing repair closed the faster clock by threshold voltage and size (runs/speed-1.rst and speed-2.rst).

For the encoder core it is a drop-in replacement of release 2.0. The outline, the pins with their layers, places and order, and the M7 supply straps are release 2.0's, and the reserved M7 tracks stay open. Its LEF abstract equals release 2.0's (runs/release-3.0.rst). The Liberty views change in their timing and power, and the netlist and SPEF are new.

The same layout is the 1.06 GHz grade. A chip that runs ``clk`` at 943 ps uses the same views, with ``clk_period`` set to 943 in the hand-off functional SDC, which otherwise holds 833 ps. The port delays stay the same in picoseconds in both grades.

Release 2.0
-----------

Release 2.0 is a new layout, built from the RTL into which release 1.2's change was folded, and every mask changes. Its function is release 1.2's: ID reads 0x5352_0002, and STATUS bit 4 is STALLED. It saves power in two ways that the ports do not show. Each SRAM's clock is gated by the macro's own chip enable, and each spare group's flip-flops sit behind a gate of the group that is closed until an ECO opens it (doc/plan.rst, "Memories" and "Spare cells").

For the encoder core it is a drop-in replacement of release 1.2. The outline, the pins with their layers, places and order, and the M7 supply straps are release 1.2's, and the reserved M7 tracks stay open. Its LEF abstract equals release 1.2's in every line that gives the outline, a pin or a strap (runs/release-2.0.rst). The Liberty views change in their timing and power, and the netlist and SPEF are new. STALLED is now a scan flip-flop on chain 5, and the chains are measured anew (Scan).

Spare cells
-----------

The block holds 62 groups of spare cells for a metal-only ECO. Each group has 17 gates, 2 scan flip-flops, a clock gate for them and its own TIELO and TIEHI cells, all RVT. Every spare input but the clock pins is tied to its group's tie cells, every output but the gate's is open, and no spare is on a scan chain. The group's clock gate is a leaf of the ``clk`` tree, balanced with the other registers, and clocks the group's two flip-flops. Its enable and test enable are on the group's TIELO, so the spare flip-flops take no edge. The plan, section "Spare cells", gives the reasons for the contents, the grid and the clocking.

Each spare is named ``spare_<column>_<row>_<kind><index>`` (for example ``spare_3_5_nand2``), its group's tie nets ``spare_<column>_<row>_tielo_net`` and ``spare_<column>_<row>_tiehi_net``, and the gated clock of its flip-flops ``spare_<column>_<row>_clock_net``. Columns 0 to 7 run west to east and rows 0 to 7 south to north. The group of column ``c`` and row ``r`` lies within a few microns of x = 13.824 + 27.648 c and y = 9.180 + 18.360 r um from the macro's origin, except where that point is on an SRAM:

- ``spare_1_3`` lies south of ``u_bnd_rows``, at about (41.7, 59.0) um;
- ``spare_1_4`` to ``spare_1_7`` lie west of ``u_bnd_rows``, at about x = 25.3 um;
- ``spare_7_5`` lies south of ``u_unit_sums``, at about (207.4, 96.5) um;
- column 7, rows 6 and 7, has no group.

Every point of the standard-cell area is within 23.1 um of a group in release 3.0, and was within 37.1 um of a second one in release 1.1 (Manhattan distance).

.. list-table::
   :header-rows: 1
   :widths: 14 30 10 46

   * - Kind
     - Cell
     - Count
     - Inputs
   * - ``inv``
     - ``INVx2_ASAP7_75t_R``
     - 2
     - tied low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - tied low
   * - ``bigbuf``
     - ``BUFx4f_ASAP7_75t_R``
     - 1
     - tied low
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - tied high
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - tied low
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_R``
     - 2
     - tied high
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_R``
     - 2
     - tied low
   * - ``xor``
     - ``XOR2x2_ASAP7_75t_R``
     - 2
     - tied low
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - D, SI and SE tied low, CLK from the group's gate
   * - ``gate``
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - ENA and SE tied low, CLK on the ``clk`` tree
   * - ``tielo``, ``tiehi``
     - ``TIELOx1_ASAP7_75t_R``, ``TIEHIx1_ASAP7_75t_R``
     - 1 each
     - none

An ECO takes a spare by cutting its inputs from the tie net and wiring its pins to the new nets, on the metal layers alone, and leaves the spare where it is. An ECO that uses a spare flip-flop also moves its group's gate enable (ENA) from the TIELO net to the group's TIEHI, which opens the gate for both flip-flops of the group, and leaves the gate's SE on the TIELO. A spare flip-flop then runs on the free clock and does not freeze with the stall, so a register added to the pipeline must either hold its value through a multiplexer of the group (an AOI22 and an inverter) on the stall, or have its clock pin moved to a leaf of its region's gated clock. In the layout database every spare is fixed, and every spare but the flip-flops and the gate is dont_touch, as are the tie nets. The block's own checks know the spares by their names alone, so a spare that an ECO uses keeps its name.

Hand-off views
--------------

``make views`` writes the views from the layout after the ECO stage into build/views and ends by reading each of them back once, as an integrator would, failing on any mismatch of pins, layers or reserved tracks. Each Liberty view and its SPEF are written in a separate session, so that each model keeps the clock-to-output of its corner.

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - View
     - Corner
     - File under build/views
     - Rests on
   * - GDS
     -
     - ``sru.gds``
     - The merged ECO layout that sign-off checks for DRC and LVS. The kit's SRAMs have no layout, so their five cells are empty and the chip's merge must supply them.
   * - LEF abstract
     -
     - ``sru.lef``
     - The ECO layout. M1 to M6 are blocked over the outline and M7 in strips that leave the reserved tracks open. ``VDD`` and ``VSS`` are the M7 straps.
   * - Liberty
     - SS, 0.63 V, 100 C
     - ``sru_slow.lib``
     - The routed ECO layout with its extracted parasitics and propagated clocks. The SRAMs are timed on their typical view with a 10% derate, so the figures are estimates.
   * - Liberty
     - TT, 0.70 V, 25 C
     - ``sru_typical.lib``
     - As for SS.
   * - Liberty
     - FF, 0.77 V, 0 C
     - ``sru_fast.lib``
     - As for SS.
   * - Netlist
     -
     - ``sru.v``
     - The flat ECO netlist with the scan chains stitched, without fill cells.
   * - SPEF
     - SS, TT, FF
     - ``sru_slow.spef``, ``sru_typical.spef``, ``sru_fast.spef``
     - Extraction of the routed ECO layout with the kit's rules. The kit has one set of rules, so the three files carry the same parasitics.
   * - SDC
     - func
     - ``sru_func.sdc``
     - The block's functional constraints as the core applies them at the block's boundary, with the port budgets stated against ``clk`` and ``axi_clk`` at the pins.
   * - SDC
     - shift
     - ``sru_shift.sdc``
     - The block's shift constraints, stated the same way.

The hand-off SDCs hold the clocks, the port budgets, the mode's case analysis, the loads and the exceptions with their reasons. They leave out the block's derates and clock propagation, which the core's own flow sets. The Liberty views are written in functional mode, where ``scan_in`` is a false path, so they carry no timing for ``scan_in``, and shift timing at the pins rests on ``scan_out`` alone.

``make views-timing`` times a wrapper around the macro with ideal clocks at its ports and the hand-off SDCs, one Liberty view to a session. On release 3.0's views at 833 ps the worst slacks through the ports are +89.9 ps of setup at SS (``bnd_valid``) and +19.4 ps of hold at FF (``s_axi_awaddr[5]``) in functional mode, and +73.4 ps of hold at FF (``scan_out[3]``) in shift (runs/release-3.0.rst). They are estimates, because the views rest on typical-only SRAM views, and the core's own clock arrival at the pins takes from them. On release 1.1's views a session that loaded all three views at once gave -24.2 ps of hold at FF at ``s_axi_bvalid``, because one corner's clock-to-output then stands in for another's, so the views must be timed one corner at a time.
