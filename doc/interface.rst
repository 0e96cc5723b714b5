Interface of ``sru`` and ``sru_dual``
=====================================

The block is driven by three input streams and one output stream on ``clk``, and is configured over an AXI4-Lite slave on ``axi_clk``. Firmware writes the configuration of one processing column, writes START, and the block then accepts the column's rows, upscales them, gathers the restoration statistics and sends one record for every restoration unit of the column. This note gives everything that is visible at the ports. It holds for both macros: ``sru``, with one self-guided candidate, and its derivative ``sru_dual``, with two. They differ only in the record's candidate-1 fields and in the ID register. The arithmetic behind the records is in the plan (doc/plan.rst, sections "Upscaling", "Window", "Wiener statistics", "Self-guided statistics" and "Solver").

Ports
-----

All inputs are sampled on the rising edge of their clock. Every output comes straight from a register, except that the ready and valid outputs are also masked by their domain's synchronized reset.

============================ ===== ======= ========= =====================================================
Port                         Dir   Width   Clock     Description
============================ ===== ======= ========= =====================================================
``clk``                      in    1                 core clock: ``sru`` 833 ps (943 ps in the 1.06 GHz grade), ``sru_dual`` 943 ps
``rst_n``                    in    1                 core reset, active low
``axi_clk``                  in    1                 AXI clock, ``clk`` divided by 2
``axi_rst_n``                in    1                 AXI reset, active low
``rec_valid``                in    1       clk       reconstruction word valid
``rec_ready``                out   1       clk       reconstruction word accepted
``rec_data``                 in    32      clk       three unscaled samples
``bnd_valid``                in    1       clk       boundary word valid
``bnd_ready``                out   1       clk       boundary word accepted
``bnd_data``                 in    32      clk       three unscaled deblocked samples
``src_valid``                in    1       clk       source word valid
``src_ready``                out   1       clk       source word accepted
``src_data``                 in    32      clk       three full-width source samples
``res_valid``                out   1       clk       record beat valid
``res_ready``                in    1       clk       record beat accepted
``res_data``                 out   64      clk       record beat
``s_axi_awvalid``            in    1       axi_clk   write address valid
``s_axi_awready``            out   1       axi_clk   write address accepted
``s_axi_awaddr``             in    12      axi_clk   write byte address
``s_axi_wvalid``             in    1       axi_clk   write data valid
``s_axi_wready``             out   1       axi_clk   write data accepted
``s_axi_wdata``              in    32      axi_clk   write data
``s_axi_wstrb``              in    4       axi_clk   write byte strobes
``s_axi_bvalid``             out   1       axi_clk   write response valid
``s_axi_bready``             in    1       axi_clk   write response accepted
``s_axi_bresp``              out   2       axi_clk   write response, always OKAY (0)
``s_axi_arvalid``            in    1       axi_clk   read address valid
``s_axi_arready``            out   1       axi_clk   read address accepted
``s_axi_araddr``             in    12      axi_clk   read byte address
``s_axi_rvalid``             out   1       axi_clk   read data valid
``s_axi_rready``             in    1       axi_clk   read data accepted
``s_axi_rdata``              out   32      axi_clk   read data
``s_axi_rresp``              out   2       axi_clk   read response, always OKAY (0)
``scan_en``                  in    1                 scan shift enable, 0 in functional mode
``scan_in``                  in    8                 scan chain inputs
``scan_out``                 out   8                 scan chain outputs
============================ ===== ======= ========= =====================================================

A transfer takes place on a rising edge of its clock where valid and ready are both high. A source never withdraws valid, or changes data, before the transfer. ``rec_ready``, ``bnd_ready`` and ``src_ready`` do not depend combinationally on the valid inputs. In functional mode ``scan_en`` must be held low. ``scan_in`` has no function in functional mode and ``scan_out`` is then undefined.

Clocks and resets
-----------------

``axi_clk`` is generated outside the block from ``clk`` by a divide by 2, and each rising edge of ``axi_clk`` is aligned with a rising edge of ``clk``. Transfers between the two domains are timed as synchronous paths, so no synchronizer lies between them.

Each reset input is taken into its own domain through two flip-flops, and the rest of the domain resets synchronously from the second one. Both assertion and release are therefore seen two clock edges late.

================== ============================ ===================================================================
Reset              Minimum length (low)         Effect
================== ============================ ===================================================================
``rst_n``          8 ``clk`` cycles             Ends the running column and empties the input buffers, the
                                                pipeline, the unit slots, the solver and the result buffer.
                                                ``rec_ready``, ``bnd_ready``, ``src_ready`` and ``res_valid`` are
                                                low from the second ``clk`` edge after ``rst_n`` falls until the
                                                reset has ended. A START that the core had not taken is dropped,
                                                and so is a START written while CORE_RESET reads 1. The
                                                configuration registers keep their values. A record that was
                                                leaving is abandoned, so the result consumer must be reset with
                                                ``rst_n`` to find the next beat 0. RECORDS and SPAN_CYCLES are
                                                cleared.
``axi_rst_n``      4 ``axi_clk`` cycles         Returns every RW register to its reset value and drops the AXI
                                                ready and valid outputs from the second ``axi_clk`` edge after
                                                ``axi_rst_n`` falls. A column already taken by the core runs to
                                                its end on its own copy of the configuration, and its records
                                                are sent. A START not yet taken is dropped. A write accepted on
                                                the first two ``axi_clk`` edges after ``axi_rst_n`` falls may
                                                still take effect, and a START so written may still be taken.
                                                RECORDS, SPAN_CYCLES and STATUS are kept by the core and are
                                                not cleared.
================== ============================ ===================================================================

A reset ends on the third clock edge after its pin rises, and from the next cycle the block accepts transfers. The lengths cover the two synchronizer stages, the cycle that opens the clock gates, the edge that resets the gated registers, and one ``axi_clk`` edge seen by each domain while the other is in reset. Shorter pulses are not supported. Both resets can be asserted together in any order. After both end, the block is in its reset state whatever it was doing before. The first cycle after a reset has ended may carry a transfer on any port. Returning from scan shift to functional mode requires both resets.

Input streams
-------------

Every input word carries three 10-bit samples: the first in bits 9:0, the second in bits 19:10, the third in bits 29:20. Bits 31:30 are ignored. A row is padded to a whole number of words and the padding samples are ignored. Row lengths come from the configuration and never from the data.

Let ``H`` be ROWS, ``U`` be IN_COLS, ``W`` be STRIP_COLS, ``SH`` be STRIPE_HEIGHT and ``SO`` be STRIPE_OFFSET.

A row runs from the first sample that the taps of its upscaled columns reach, or from sample 0 where they reach below it, to the last sample that they reach, leaving out apron columns beyond a plane edge. At the plane's right edge it ends at the plane's last decoded sample, ``(MiCols * 4 >> ss_x) - 1``, where that comes first (AV1 Bitstream and Decoding Process Specification, section 7.16, ``maxX``). ``U`` counts the row's samples. A row that carries further samples is processed the same way but can lose cycles at its row starts.

==================== ================================================================================================
Stream               Content of one processing column, in order
==================== ================================================================================================
reconstruction       rows 0 to ``H``-1 of the CDEF output, each ``ceil(U/3)`` words. Sample ``i`` of a row is the
                     unscaled sample that the column's position numbers ``i`` (see "Upscaling" in the plan).
boundary             for each stripe edge ``e`` of the column, in increasing order, the four deblocked rows
                     ``e-2``, ``e-1``, ``e``, ``min(e+1, H-1)``, each ``ceil(U/3)`` words laid out as the
                     reconstruction rows. The stripe edges are ``e = k*SH - SO`` for ``k = 1, 2, ...`` while
                     ``e < H``.
source               rows 0 to ``H``-1 of the full-width source, strip columns only, each ``ceil(W/3)`` words.
                     Sample ``i`` of a row is the source sample at strip column ``i``.
==================== ================================================================================================

The input buffers run outside the stall, so they go on accepting words while the pipeline waits. The three streams are independent. The block never makes acceptance of one stream wait for a transfer on another beyond its own buffering, except as stated here, and an upstream block must never hold one stream back until another has been accepted. The rows of the first stripe edge of a column are accepted once the column has started. The rows of each later stripe edge are accepted only after the window has left the previous edge (after centre row ``e+2`` of that edge has been processed), because one edge's rows are stored at a time. Words of a column are not accepted before its START has been taken, and words beyond the column's last word are not accepted until the next START is taken.

Reconstruction words in a stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This subsection holds from release 1.2. Reconstruction words pass from the three-word input buffer into the upscaler. The upscaler keeps five words of the current row around the position and takes up to two further words of the row ahead of them. Once it has taken a row's last word it takes the first ``min(B+6, ceil(U/3))`` words of the next row, where ``B = max(-4, floor((p0-6)/3))`` is the word at which every row's five words start and ``p0`` is the whole-sample part of POSITION (``POSITION >> 14``). Words before word 0 are not taken.

The upscaled column due next lacks a reconstruction word in two cases:

- it is the first column of a row, and the upscaler has not yet taken every word of the previous row and, for rows before ``H``, the first ``min(B+6, ceil(U/3))`` words of its own row;
- it moves the five words on by one, the row has a word beyond them, and the upscaler holds no word ahead of them.

In a cycle in which the pipeline holds, the upscaler takes a word from the input buffer exactly when the column due next lacks one and the buffer holds a word, whatever holds the pipeline (the source buffer, a busy unit slot or the boundary rows). A column that lacks words therefore takes them at one word a cycle and stops at the last one it lacks. In a stall that the reconstruction stream does not cause, the column due next lacks nothing, so the block accepts reconstruction words only until the input buffer holds three, and ``rec_ready`` then stays low until the pipeline moves again.

With ``rec_valid`` held high, once the buffer has first filled it holds two words while ``rec_ready`` is high and three while it is low, and ``rec_ready`` is high exactly in the cycles after those in which the upscaler took a word. The words taken by the upscaler are then the words accepted less two or three. In a stall in which the column due next lacks nothing, ``rec_ready`` is low from the stall's second cycle to the first cycle after the stall, both included.

To find the column due next, note that the window takes source word ``j`` of centre row ``c`` (strip column ``3j``) in the cycle in which the upscaler forms column ``AL + 3j + 5`` of row ``c + 3``, counted on across rows of ``N`` columns, and that both advance one column in every cycle in which the pipeline moves.

Throughput
~~~~~~~~~~

Within a processing column the block forms one upscaled column every clock cycle, including across row starts, stripe edges and plane edges, as long as every stream delivers in time, the rows are cut as "Input streams" states, and no unit slot waits for the solver or the result stream ("STATUS fields"). A row costs ``N = AL + W + AR`` cycles (apron widths below), and a column costs ``H + 3`` row times plus its start and drain. Under these conditions, and with the next column's START already pending, the next column's first word is accepted ``(H + 3) * N + 83 + B`` cycles after the column's first word, where ``B`` is the column's word at which each row's five words start ("Reconstruction words in a stall"). Rows that start as "Input streams" states give ``B`` of 0 or less, so the interval is at most ``(H + 3) * N + 83`` cycles, and ``(H + 3) * N + 80`` for AV1's positions at the plane's left edge. Each row needs ``ceil(U/3)`` reconstruction words and ``ceil(W/3)`` source words in its ``N`` cycles.

SPAN_CYCLES counts the cycles from the first upscaled sample of the reconstruction rows to the last, modulo ``2^32``, so ``floor(1000 * H * (AL + W + AR) / SPAN_CYCLES)`` is the sustained rate in upscaled samples per thousand cycles. It is 1000 when no stream stalls the column. It is cleared when a column is taken and is valid once RUNNING has fallen.

Result stream
-------------

Each restoration unit gives one record of four 64-bit beats, beat 0 first. Records of a column leave in unit-row order and, within a unit row, in unit-column order. Records of successive columns leave in the order of their STARTs. ``res_data`` holds its value while ``res_valid`` is high and ``res_ready`` is low.

The record is a 256-bit word ``R`` with beat ``k`` equal to ``R[64k+63:64k]``:

============ ======= ==========================================================================================
Bits         Field   Meaning
============ ======= ==========================================================================================
7:0          UCOL    unit column in the plane: FIRST_UNIT_COL plus the unit's index within the strip
15:8         UROW    unit row in the plane
16           CHROMA  the column's plane kind (1 for chroma)
17           WH_OK   the horizontal Wiener system was solved; 0 gives zero horizontal taps
18           WV_OK   the vertical Wiener system was solved; 0 gives zero vertical taps
19           S0_OK   candidate 0 has usable self-guided weights
20           S1_OK   candidate 1 has usable self-guided weights (0 in ``sru``)
23:21                0
27:24        S0_SET  candidate 0's parameter set
31:28        S1_SET  candidate 1's parameter set (0 in ``sru``)
39:32        WH0     horizontal Wiener tap 0 (outer pair), signed
47:40        WH1     horizontal Wiener tap 1, signed
55:48        WH2     horizontal Wiener tap 2 (inner pair), signed
63:56        WV0     vertical Wiener tap 0, signed
71:64        WV1     vertical Wiener tap 1, signed
79:72        WV2     vertical Wiener tap 2, signed
87:80        S0_W0   candidate 0 coded weight w0, signed
95:88        S0_W1   candidate 0 coded weight w1, signed
103:96       S1_W0   candidate 1 coded weight w0, signed (0 in ``sru``)
111:104      S1_W1   candidate 1 coded weight w1, signed (0 in ``sru``)
147:112      ERR0    unfiltered squared error of the unit, unsigned
183:148      ERRW    predicted squared error with the Wiener filter, unsigned
219:184      ERRS0   predicted squared error with candidate 0, unsigned
255:220      ERRS1   predicted squared error with candidate 1, unsigned (ERR0 in ``sru``)
============ ======= ==========================================================================================

Register map
------------

The slave decodes 12-bit byte addresses of aligned 32-bit words, and address bits 1:0 are ignored. Every access gets an OKAY response. Reads of unmapped addresses return 0, and writes to them or to read-only registers have no effect. Write strobes select the bytes written.

======= ===================== ====== ============= ===============================================================
Address Register              Access Reset value   Fields
======= ===================== ====== ============= ===============================================================
0x000   ID                    RO     see fields    bits 31:16 0x5352, bits 9:8 CANDIDATES less one, bits 7:0
                                                   version: 0x5352_0002 in ``sru``, 0x5352_0103 in ``sru_dual``
                                                   (see "Versions")
0x004   CTRL                  WO     0             bit 0 START: writing 1 requests a processing column; reads 0
0x008   STATUS                RO     see fields    bit 0 PENDING, bit 1 RUNNING, bit 2 SOLVING, bit 3 CORE_RESET,
                                                   bit 4 STALLED (from release 1.2)
0x00C   RECORDS               RO     0             bits 15:0 records whose last beat has left since the last core
                                                   reset, wrapping
0x010   PLANE                 RW     0             bit 0 CHROMA, bit 1 LEFT_EDGE, bit 2 RIGHT_EDGE,
                                                   bits 7:4 SET0, bits 11:8 SET1
0x014   WIDTH                 RW     0             bits 8:0 STRIP_COLS, bits 25:16 IN_COLS
0x018   ROWS                  RW     0             bits 12:0 ROWS, bits 22:16 STRIPE_HEIGHT, bits 27:24 STRIPE_OFFSET
0x01C   UNIT                  RW     0             bits 7:0 FIRST_UNIT_COL
0x020   POSITION              RW     0             bits 23:0 initial position, signed, in 1/16384 samples
0x024   STEP                  RW     0             bits 14:0 position step, in 1/16384 samples
0x028   RESTART               RW     0             bits 8:0 RESTART_COL, bit 31 RESTART_EN
0x02C   RESTART_POSITION      RW     0             bits 23:0 reloaded position, signed, in 1/16384 samples
0x030   SPAN_CYCLES           RO     0             core cycles from the last taken column's first upscaled sample
                                                   to its last, both included
======= ===================== ====== ============= ===============================================================

Unused bits of the RW registers read 0 and ignore writes.

STATUS fields:

========== ==================================================================================================
Field      Meaning
========== ==================================================================================================
PENDING    a START has been accepted and its take has not yet cleared it ("START and the configuration
           snapshot")
RUNNING    the core is processing a column (from the take until the last pixel's statistics are stored)
SOLVING    units are waiting for the solver, the solver is busy, or a record is waiting to leave
CORE_RESET the core domain is in reset, set on the third ``clk`` edge after ``rst_n`` falls and cleared on the edge
           on which the core reset ends
STALLED    the last column held its pipeline while its upscaled samples were under way (from release 1.2)
========== ==================================================================================================

A read shows RUNNING, SOLVING, CORE_RESET and the record count as the core had them up to two ``clk`` cycles before the read's edge.

STALLED tells firmware whether the last column ran at one upscaled sample per cycle. It is set on a ``clk`` edge that ends a cycle in which the pipeline holds and the column's upscaled samples are under way, from the cycle after its first upscaled sample to the cycle of its last, the cycles that SPAN_CYCLES counts. STALLED is therefore 1 exactly when SPAN_CYCLES exceeds ``H * N``. The pipeline holds in a cycle when, at the edge before it, a stream that the column still needs was seen empty (the reconstruction or source buffer, or the boundary rows of the next stripe edge not yet all written), or the next unit's slot was still waiting for the solver. The slot waits when the result stream holds records back, or when the solver has not yet solved the last unit that held the slot. The solver takes units in order, and the units of a unit row reach it together when the unit row ends. Short columns that follow a unit row of several units can therefore wait while it works through them. A strip at least 64 columns wide with at least 3 rows (4 in ``sru_dual``) never waits on its own units. Holds before the first upscaled sample, while the buffers fill after the take, and after the last one do not set STALLED. It is cleared on the edge that ends the cycle in which the core takes a START, so each column starts with STALLED at 0. A core reset clears it on the edge on which CORE_RESET rises, and it stays 0 until a later column holds. In releases before 1.2 bit 4 reads 0.

Configuration fields and their ranges. A column configured outside these ranges gives undefined records, but a core reset always returns the block to idle.

=================== ===========================================================================================
Field               Meaning and range
=================== ===========================================================================================
CHROMA              0 luma, 1 chroma. Chroma fits two Wiener taps per direction.
LEFT_EDGE           the strip starts at the plane's left edge
RIGHT_EDGE          the strip ends at the plane's right edge
SET0, SET1          self-guided parameter set of candidate 0 and 1, 0 to 15
STRIP_COLS ``W``    upscaled columns of the strip, 1 to 479, a multiple of 64 unless the strip holds the
                    plane's last unit column
IN_COLS ``U``       unscaled samples in each reconstruction and boundary row, 1 to 512
ROWS ``H``          plane height in rows, 1 to 8191
STRIPE_HEIGHT       64 for luma and 4:4:4 chroma, 32 for 4:2:0 chroma
STRIPE_OFFSET       8 for luma and 4:4:4 chroma, 4 for 4:2:0 chroma; also the unit-row offset
FIRST_UNIT_COL      unit column of the strip's first unit in the plane
POSITION            position of the row's first upscaled column (apron included), relative to sample 0, any
                    value of the field. At the plane's left edge AV1 gives -16384 to -1, one sample below
                    initialSubpelX (AV1 Bitstream and Decoding Process Specification, section 7.16, ``srcX``)
STEP                8192 to 16384
RESTART_COL         upscaled column of the row, apron included, at which a tile column starts, 1 to
                    ``AL+W+AR``-1
RESTART_EN          enables the reload at RESTART_COL
RESTART_POSITION    position of upscaled column RESTART_COL; its whole-sample part must lie within 3
                    samples of that of column RESTART_COL-1, which AV1's positions always do
=================== ===========================================================================================

The aprons are derived from the edge flags. The left apron ``AL`` is 0 at the plane's left edge and 3 otherwise. The right apron ``AR`` is 3 inside the plane, 0 at the plane's right edge, and 2 when the strip touches both plane edges. A row shorter than 24 columns gets a longer right apron, so that ``N`` is at least 24. Samples beyond a plane edge are replicated inside the block, and the upscaled values of apron columns beyond a plane edge are never used. Firmware cuts processing columns on unit boundaries, so every unit lies in one strip and a strip holds at most seven unit columns.

START and the configuration snapshot
------------------------------------

A write of 1 to START sets PENDING unless PENDING is already set, in which case the write is ignored. Firmware therefore writes START only after reading PENDING as 0. The core takes a pending START when it is idle and its pipeline has drained, and copies every configuration register into its own shadow copy in that cycle. PENDING clears on the first ``axi_clk`` edge after that cycle, and a STATUS read on that edge still shows it. The snapshot is taken at the take, so a configuration write between START and the take affects the pending column, and a later write affects only the next one. The solver and the result stream go on with earlier units while a new column runs.

Requests that meet
------------------

================================================= ==============================================================
Case                                              Outcome
================================================= ==============================================================
Write and read of one register in the same cycle  The read returns the value before the write. So does a
                                                  read of STATUS in the cycle that a START takes effect.
STATUS read on the edge that sets or clears       The read returns STALLED as it was before that edge: 0 on
STALLED                                           the edge that sets it, and the last column's value on the
                                                  edge that ends the take (from release 1.2).
START while PENDING is set                        Ignored. PENDING stays set and the earlier request runs once.
                                                  This includes a START in the cycle of the take and on the
                                                  first ``axi_clk`` edge after it.
START while RUNNING and not PENDING               Sets PENDING. The column starts after the running one ends.
Configuration write while RUNNING                 Stored. The running column keeps its snapshot.
Configuration write in the cycle of the take      The snapshot holds the value before the write.
Write address and data on different cycles        Both are accepted in either order. The write takes effect
                                                  on the ``axi_clk`` edge after both have arrived, the edge
                                                  on which BVALID rises. A read accepted on that edge
                                                  returns the value before the write.
New write while a response waits on BREADY        Not accepted until the response has been taken.
New read while read data waits on RREADY          Not accepted until the data has been taken.
``rst_n`` and ``axi_rst_n`` together              Both domains reset. The order of their release is free.
``axi_rst_n`` during a write handshake            The write is lost and no response is given, except as stated
                                                  for the first two edges under "Clocks and resets".
``rst_n`` while a record is leaving               The record is abandoned. ``res_valid`` falls.
================================================= ==============================================================

Versions
--------

ID bits 7:0 give the version of the logic behind the ports. A version changes only what this note states for it.

======= ================= ===========================================================================================
Version Macros            Change
======= ================= ===========================================================================================
0x01    ``sru``           First release.
0x02    ``sru``,          Release 1.2 added STATUS bit 4, STALLED, and fixed when ``rec_ready`` is high in a stall
        ``sru_dual``      ("Reconstruction words in a stall"). ``sru`` keeps this version.
0x03    ``sru_dual``      Release 4.1. The solver keeps the unit-sum word that it works on in a copy of its own, so a
                          segment update of another unit no longer makes it read the word again. A unit then takes at
                          most 394 cycles from its take to its record in luma and 317 in chroma, against 515 and 364
                          before, while other units' rows arrive every 24 cycles or more (doc/plan.rst, "Solver" of the
                          derivative). Records, registers and every other port behaviour are unchanged. Slot waits
                          that the solver causes (STALLED, under "STATUS fields") become fewer and shorter.
======= ================= ===========================================================================================
