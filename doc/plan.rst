brehat-sru plan
===============

``sru`` takes one plane of a reduced-width reconstruction, upscales it to full width with the AV1 normative filter, and gathers Wiener and self-guided statistics for every 64x64 restoration unit. At each unit's end a fixed-point solver fits the filters and sends one record. The block is one flat hard macro in ASAP7 with an 833 ps core clock (1.2 GHz) and a divided clock for AXI4-Lite. The same layout is also the 1.06 GHz grade at 943 ps. A derivative with two self-guided candidates, ``sru_dual``, is a second macro at 943 ps (the last section). The ports, registers and record are specified in doc/interface.rst. This note gives the arithmetic, the pipeline, the memories, the clocking and the floorplan.

All arithmetic below is on integers. ``>>`` is an arithmetic shift right (floor), ``/`` truncates toward zero, ``clamp(v, lo, hi)`` limits ``v`` to ``[lo, hi]``, and ``Round2(v, n) = (v + 2^(n-1)) >> n`` for ``n > 0``.

Processing order
----------------

Firmware starts one processing column at a time. A processing column is a vertical strip of one plane, ``W`` upscaled columns wide, processed from row 0 to row ``H-1``. Strip columns are numbered ``x = 0 .. W-1``. Restoration units are counted on the plane's own grid, so firmware cuts strips on unit boundaries and gives the strip's first unit column.

The strip carries an apron of ``AL`` columns on its left and ``AR`` on its right (doc/interface.rst, "Configuration"). A row therefore has ``N = AL + W + AR`` upscaled columns, numbered ``q = 0 .. N-1``, with ``q = x + AL``. Inside the plane an apron is real upscaled data. At a plane edge, consumers replicate the edge column instead. ``W`` is at most 479, so ``N`` is at most 485.

Units
~~~~~

A unit is 64 columns by 64 rows, except that the last unit in each direction takes in the remainder, and unit rows are shifted up by the stripe offset as in the AV1 decoder.

- ``NU = max(1, (W + 32) >> 6)`` unit columns lie in the strip (at most 7). Strip column ``x`` belongs to local unit ``u = min(NU-1, x >> 6)``, whose plane index is ``FIRST_UNIT_COL + u``.
- ``UR = max(1, (H + 32) >> 6)`` unit rows lie in the plane. Row ``c`` belongs to unit row ``min(UR-1, (c + SO) >> 6)``, where ``SO`` is STRIPE_OFFSET.

A unit is therefore up to 95 columns wide (at least 32 unless the plane is narrower) and up to 103 rows high (a 2160-row luma plane has unit rows 0-55, 56-119, ..., 2104-2159). Each unit's pixels are the strip pixels whose column and row fall in it.

Stripes
~~~~~~~

Loop restoration filters each stripe in its own context. Stripe ``k`` covers rows ``S = k*SH - SO`` to ``E = S + SH - 1``, clipped to the plane. The stripe edges of a column are ``e = k*SH - SO`` for ``k >= 1`` and ``e < H``. For every edge the boundary stream delivers the deblocked rows ``e-2``, ``e-1``, ``e`` and ``min(e+1, H-1)``, which the block upscales like the reconstruction.

Upscaling
---------

The upscaler follows the AV1 upscaling process (AV1 Bitstream and Decoding Process Specification, section 7.16). Positions are in 1/16384 of an unscaled sample. Upscaled column ``q`` of a row has position

- ``P(q) = POSITION + q * STEP`` for ``q < RESTART_COL`` or when RESTART_EN is 0,
- ``P(q) = RESTART_POSITION + (q - RESTART_COL) * STEP`` otherwise, which is the restart at a tile column.

Positions are signed and relative to unscaled sample 0 of the input row. With ``p = P(q) >> 14`` and phase ``f = (P(q) & 16383) >> 8``,

``v = sum over k = 0..7 of Upscale_Filter[f][k] * s[clamp(p + k - 3, 0, U-1)]``

``up(q) = clamp(Round2(v, 7), 0, 1023)``

where ``s`` are the row's ``U`` unscaled samples and ``Upscale_Filter`` is the 64x8 table of the AV1 specification, section 7.16. Firmware computes POSITION and STEP with the specification's equations for the plane and the strip's first column. The position restarts at every tile column, as libaom computes it tile column by tile column, but that restart continues the frame's position exactly, so for an AV1 stream RESTART_POSITION is ``POSITION + RESTART_COL * STEP`` and RESTART_EN may be left at 0. The reload is kept for an encoder that places tile columns otherwise. ``P(q)`` is computed exactly (the block holds it in 26 bits). The clamp to ``[0, U-1]`` is the plane-edge replication of the specification wherever the row starts or ends at a plane edge, and never acts elsewhere because firmware sends the samples that the filter reaches. The upscaled output of a row does not depend on the other rows, so boundary rows are upscaled with the same positions.

Window
------

The statistics are gathered around a window centre at row ``c`` and strip column ``x``, for every ``c`` in ``0 .. H-1`` and ``x`` in ``0 .. W-1``. The sample value seen from centre row ``c`` at row ``y`` and strip column ``j`` is ``V_c(y, j)``, defined as follows.

Horizontal replication. If LEFT_EDGE is set and ``j < 0``, ``j`` becomes 0. If RIGHT_EDGE is set and ``j > W-1``, ``j`` becomes ``W-1``. The upscaled column is then ``q = j + AL``.

Vertical replication and stripe context. ``y' = clamp(y, 0, H-1)``. The stripe of ``c`` is ``k = (c + SO) / SH`` with start ``S = k*SH - SO`` and end ``E = S + SH - 1``.

- If ``y' < S``, the value comes from upscaled deblocked row ``max(S-2, y')`` of edge ``S``.
- If ``y' > E``, the value comes from upscaled deblocked row ``min(E+2, y')`` of edge ``E+1``.
- Otherwise it comes from upscaled CDEF row ``y'``.

This is the AV1 rule for samples of a restoration stripe (AV1 specification, section 7.17.6, get source sample process). The centre value is ``x0 = V_c(c, x)`` and the source value is ``src(c, x)``. All terms below for centre row ``c`` use ``V_c``.

Wiener statistics
-----------------

For each direction the 7-tap symmetric window is folded around the centre. With ``t = src(c, x) - x0``:

- horizontal features ``gA = V_c(c, x-3) + V_c(c, x+3) - 2*x0``, ``gB`` the same with offset 2, ``gC`` with offset 1;
- vertical features ``gA = V_c(c-3, x) + V_c(c+3, x) - 2*x0``, and so on.

Each direction accumulates six autocorrelation terms and three cross terms over the unit's pixels:

=========== ====================== =================
Statistic   Term per pixel         Operand shift
=========== ====================== =================
MAA         ``(gA*gA) >> 1``       1
MAB         ``(gA*gB) >> 1``       1
MAC         ``(gA*gC) >> 1``       1
MBB         ``(gB*gB) >> 1``       1
MBC         ``(gB*gC) >> 1``       1
MCC         ``(gC*gC) >> 1``       1
VA          ``t*gA``               0
VB          ``t*gB``               0
VC          ``t*gC``               0
ERR0        ``t*t``                0
=========== ====================== =================

A feature lies in ``[-2046, 2046]`` and ``t`` in ``[-1023, 1023]``. A unit holds at most 95 x 103 = 9785 pixels, so the largest sums are ``2093058 * 9785 < 2^35`` and no statistic overflows 36 bits. Chroma uses the 5-tap window and fits only ``B`` and ``C``. The ``A`` terms are still accumulated and are not used.

Self-guided statistics
----------------------

The self-guided filter follows the AV1 box filter process (AV1 specification, section 7.17.3). Parameter set ``s`` gives radii and scales ``(r0, s0, r1, s1)``. The radii come from the specification's table ``Sgr_Params``, which gives a radius and an ``eps`` per pass, and each scale is derived from them as the box filter process does, ``s = ((1 << 20) + n*n*eps/2) / (n*n*eps)`` with ``n = (2r+1)^2``:

===== ==== ===== ==== ======     ===== ==== ===== ==== ======
set   r0   s0    r1   s1         set   r0   s0    r1   s1
===== ==== ===== ==== ======     ===== ==== ===== ==== ======
0     2    140   1    3236       8     2    30    1    925
1     2    112   1    2158       9     2    25    1    863
2     2    93    1    1618       10    0    --    1    2589
3     2    80    1    1438       11    0    --    1    1618
4     2    70    1    1295       12    0    --    1    1177
5     2    58    1    1177       13    0    --    1    925
6     2    47    1    1079       14    2    56    0    --
7     2    37    1    996        15    2    22    0    --
===== ==== ===== ==== ======     ===== ==== ===== ==== ======

Pass 0 uses ``r0`` and pass 1 uses ``r1``. A pass with radius 0 is off.

A and B. For a pass with radius ``r``, ``n = (2r+1)^2`` and ``one_over_n = 164`` for ``r = 2`` and ``455`` for ``r = 1``. At row ``i`` and strip column ``j``, seen from centre row ``c``:

- ``sum`` and ``sq`` are the sums of ``V_c`` and ``V_c^2`` over rows ``i-r .. i+r`` and columns ``j-r .. j+r``;
- ``a = Round2(sq, 4)``, ``d = Round2(sum, 2)``, ``p = max(0, a*n - d*d)``, ``z = Round2(p*s, 20)``;
- ``A = 256`` if ``z >= 255``, ``A = 1`` if ``z = 0``, otherwise ``A = ((z << 8) + z/2) / (z + 1)``;
- ``B = Round2((256 - A) * sum * one_over_n, 12)``.

``A`` lies in 1 to 256 and ``B`` in 0 to 261120.

Filter. With ``u = x0``:

- pass 1: ``a`` and ``b`` are the sums of ``w*A`` and ``w*B`` over rows ``c-1 .. c+1`` and columns ``x-1 .. x+1``, with ``w = 4`` where the row or the column is the centre's and 3 on the diagonals; ``F1 = Round2(a*u + b, 9)``;
- pass 0 on an even row ``c``: the sums over rows ``c-1`` and ``c+1`` with ``w = 6`` in column ``x`` and 5 in columns ``x-1`` and ``x+1``; ``F0 = Round2(a*u + b, 9)``;
- pass 0 on an odd row ``c``: the same weights on row ``c`` alone; ``F0 = Round2(a*u + b, 8)``.

Pass 0 thus needs A and B only on odd rows. All A and B that serve centre row ``c`` are computed in the context of ``c``, including those of rows ``c-1`` and ``c+1``, as the decoder does.

Projection terms. ``d0 = F0 - 16*x0`` if ``r0 > 0``, else 0. ``d1 = F1 - 16*x0`` if ``r1 > 0``, else 0. ``e = 16*t``. Each candidate accumulates:

============ ==================== ==============
Statistic    Term per pixel       Operand shift
============ ==================== ==============
H00          ``(d0*d0) >> 7``     7
H01          ``(d0*d1) >> 7``     7
H11          ``(d1*d1) >> 7``     7
C0           ``(e*d0) >> 7``      7
C1           ``(e*d1) >> 7``      7
============ ==================== ==============

``F`` stays within ``16*1023`` plus a small rounding excess, so ``|d|`` and ``|e|`` are below ``2^14 + 32`` and each term is below ``2^21.01``. Over 9785 pixels the sums stay below ``2^34.3``.

Unit sums
---------

Every statistic is a 36-bit two's complement sum of its terms over the unit's pixels. The bounds above show that no sum wraps. A unit's 24 sums (one candidate) are kept in one slot of the unit-sum memory.

Solver
------

The solver runs once for each finished unit on the unit's sums. It uses only integer steps whose results do not depend on the order of evaluation: sums of exact products, one truncating division per unknown, and clamps.

Normalization. For a linear system given by its sums, ``k`` is the smallest shift such that every sum ``>> k`` lies in ``[-2^17, 2^17 - 1]``. The normalized values are the sums ``>> k``.

Saturating quotient. ``qdiv(n, d)`` for ``d > 0`` is ``sign(n) * min(511, |n| / d)``.

Wiener, per direction
~~~~~~~~~~~~~~~~~~~~~

Luma solves the 3x3 system in ``(A, B, C)``. The matrix is ``[[MAA, MAB, MAC], [MAB, MBB, MBC], [MAC, MBC, MCC]]`` and the right-hand side ``[VA, VB, VC]``, normalized together (nine values). ``D`` is the determinant of the normalized matrix and ``N_i`` the determinant with column ``i`` replaced by the normalized right-hand side (Cramer's rule, exact). If ``D <= 0`` the direction is not solved: OK is 0 and its taps and gain are 0. Otherwise ``q_i = qdiv(64 * N_i, D)`` and

- tap 0 ``fA = clamp(qA, -5, 10)``, tap 1 ``fB = clamp(qB, -23, 8)``, tap 2 ``fC = clamp(qC, -17, 46)``.

The factor is 64 because the autocorrelation sums carry an operand shift of 1. Chroma solves the 2x2 system in ``(B, C)`` alone with the same rules, its five values normalized together, and ``fA = 0``. These ranges are the AV1 Wiener coefficient ranges ``Wiener_Taps_Min`` and ``Wiener_Taps_Max`` (AV1 specification, section 5.11.58, read loop restoration unit syntax).

The gain of a solved direction is computed from the unnormalized sums:

``G = (256 * sum_i(f_i * V_i) - 2 * sum_i sum_j(f_i * f_j * M_ij)) / 16384``

over ``i, j`` in ``A, B, C`` with the symmetric matrix. The record's Wiener error is ``ERRW = clamp(ERR0 - G_h - G_v, 0, 2^35 - 1)``.

Self-guided, per candidate
~~~~~~~~~~~~~~~~~~~~~~~~~~

The five sums ``H00, H01, H11, C0, C1`` are normalized together to ``h00 .. c1``.

- Both passes on: ``D = h00*h11 - h01*h01``. If ``D <= 0`` the candidate is unusable. Otherwise ``a0 = qdiv(128*(h11*c0 - h01*c1), D)``, ``a1 = qdiv(128*(h00*c1 - h01*c0), D)``, ``w0 = clamp(a0, -96, 31)``, ``w1 = clamp(128 - w0 - a1, -32, 95)``.
- Pass 0 off (sets 10 to 13): if ``h11 <= 0`` the candidate is unusable. Otherwise ``a1 = qdiv(128*c1, h11)``, ``w0 = 0``, ``w1 = clamp(128 - a1, -32, 95)``.
- Pass 1 off (sets 14 and 15): if ``h00 <= 0`` the candidate is unusable. Otherwise ``a0 = qdiv(128*c0, h00)``, ``w0 = clamp(a0, -96, 31)``, ``w1 = clamp(128 - w0, -32, 95)``.

``(w0, w1)`` is the pair that AV1 codes, within ``Sgrproj_Xqd_Min`` and ``Sgrproj_Xqd_Max`` (AV1 specification, section 5.11.58). The decoder weights the pass-0 output with ``w0``, the source with ``w1`` and the pass-1 output with ``128 - w0 - w1`` (section 7.17.2, self guided filter process). The predicted error uses that coded pair with ``k0 = w0`` and ``k1 = 128 - w0 - w1``, on the unnormalized sums:

``X = 256*(k0*C0 + k1*C1) - (k0*k0*H00 + 2*k0*k1*H01 + k1*k1*H11)``

``ERRS = clamp(ERR0 - X / 32768, 0, 2^35 - 1)``

An unusable candidate has OK 0, both weights 0 and ``ERRS = ERR0``. A zero pivot never claims the identity filter, because the pair (0, 0) is not the identity when pass 1 is on.

Pipeline
--------

The pipeline forms one upscaled column each cycle and broadcasts one window column each cycle to every consumer. All pipeline registers advance together and freeze together on the stall.

================ ================= ============================================================================
Unit             Module            Job
================ ================= ============================================================================
input buffers    ``sru_in_buf``    three-entry skid buffer per input stream, registered ready
stall            ``sru_stall``     stall decode, one registered copy per region
upscaler         ``sru_upscale``   row and column sequencing, position loop, phase, coefficient ROM, three
                                   8-tap lanes with double tap registers, rounding and clipping, source delay
boundary rows    ``sru_bnd_rows``  free-running writer of the next edge's four unscaled rows, reads for lanes
window           ``sru_window``    six stored rows plus the new one, stripe and plane-edge substitution,
                                   broadcast copies
box sums         ``sru_box``       3x3 and 5x5 sums of ``V`` and ``V^2``, and the extra sums of a stripe's
                                   first row
Wiener           ``sru_wiener``    folded features, the 19 Wiener terms and their row-segment sums
self-guided      ``sru_sgr``       A and B of both passes, both filters, projection terms and segment sums
unit sums        ``sru_unit``      read-modify-write of segment sums into unit slots, slot configuration,
                                   solve queue
solver           ``sru_solver``    the fits above, predicted errors, the record
result           ``sru_result``    one-record buffer and the 64-bit stream
registers        ``sru_regs``      AXI4-Lite slave, configuration, START and the core-side snapshot
================ ================= ============================================================================

Rows and centres
~~~~~~~~~~~~~~~~

Input row ``r`` enters the window while the window centre is ``c = r - 3``. Rows 0 to 2 only fill the row memory. After row ``H-1`` the window runs three more row times with no reconstruction input, replicating row ``H-1``, so a column takes ``H + 3`` row times. Consumers work on centre rows 0 to ``H-1`` only.

Each upscaled row is also the new bottom row of the window. The window forms, each cycle, the seven values ``V_c(c-3 .. c+3, j)`` at one upscaled column and registers one copy for every consumer, so all consumers see the column in the same cycle. Each consumer's horizontal window runs three columns behind its input and replicates at plane edges by selecting the edge column in place of columns beyond it, so a row turn costs no cycle. Because a consumer lags by three columns, the last three pixels of a row are finished while the first columns of the next row come in.

The self-guided filter needs A and B three columns beyond the pixel and one column before it, so each pass evaluates ``W + 2`` columns of A and B per row. A strip that touches both plane edges has no apron cycles to cover the two extra columns, so it gets a right apron of two columns whose upscaled values are never used (doc/interface.rst). Every other strip has at least three apron columns.

Stripe edges
~~~~~~~~~~~~

Upscaler lane 0 filters the incoming reconstruction row. Lanes 1 and 2 filter the two deblocked rows that the window needs while its centre is within three rows of an edge ``e``: rows ``e`` and ``e+1`` for centres ``e-3`` to ``e-1``, rows ``e-2`` and ``e-1`` for centres ``e`` to ``e+2``. Each lane has a second tap register that is loaded with the next row's first samples while the current row finishes, so rows start with no idle cycle.

A self-guided candidate normally evaluates A and B of row ``c+1`` for each pass and reuses the stored rows ``c`` and ``c-1``. At a stripe's first centre row (``c = e``, and also ``c = 0``) the stored rows were computed in another context, so three more evaluators compute pass-1 rows ``c-1`` and ``c`` and pass-0 row ``c-1`` from the same window column. Their results replace the stored rows.

Row segments and slots
~~~~~~~~~~~~~~~~~~~~~~

Rows are at least 24 columns long (doc/interface.rst), so row segments of one consumer are at least 24 cycles apart, which bounds the time that each update may take. Each consumer sums its terms over a row segment, the pixels of one centre row within one unit, and hands the segment sums to ``sru_unit`` at the segment's end. ``sru_unit`` latches them and adds them into the unit's slot by a read-modify-write that runs on its own enable, independent of the stall, so that a stall can never leave a half-done update. The solver uses the memory port only between these sequences. The first row of a unit writes its segment instead of adding it.

The unit-sum memory has 16 slots of four 252-bit words. The slot of a unit is its local unit column and the parity of a running unit-row count, which goes on across processing columns, so two consecutive unit rows never share a slot, in one strip or across two. A unit whose slot still holds a unit that the solver has not solved waits for it (Solver cycles and slot waits). The plane kind, parameter sets and unit indices of each slot are written into a 16-entry register file at the unit's first row, and the solver reads only those.

================ ===========================================================================================
Slot word        Statistics, statistic ``i`` in bits ``36i+35 : 36i``
================ ===========================================================================================
0                WH.MAA, WH.MAB, WH.MAC, WH.MBB, WH.MBC, WH.MCC, WH.VA
1                WH.VB, WH.VC, WV.MAA, WV.MAB, WV.MAC, WV.MBB, WV.MBC
2                WV.MCC, WV.VA, WV.VB, WV.VC, ERR0, 0, 0
3                S0.H00, S0.H01, S0.H11, S0.C0, S0.C1, 0, 0
================ ===========================================================================================

Words 0 to 2 come from the Wiener unit and word 3 from the candidate, so each source updates its own words when its segment arrives.

Stall
~~~~~

Every pipeline register, memory access and accumulator freezes in the same cycle when:

- a needed input stream is empty (reconstruction while lane 0 consumes, source while a centre row's strip column passes);
- the next stripe edge's four boundary rows are not all written when the boundary lanes are about to read them;
- the next unit's slot is still being solved when its first row starts.

The input buffers, the boundary-row writer, the segment update, the solver and the result buffer are outside the stall, so each of these waits ends by itself. The upscaler's word intake (lookahead words of the current row and the preload of the next) is stalled too, except that in a stalled cycle a lane group still takes words while it lacks one that the next executing column needs. That lack is decoded from registers alone, so a wait for reconstruction or boundary words ends, while every other stall (a busy slot, the source stream, the other lane group) holds the intake. A full result stream therefore stops the solver at once and freezes the pipeline in the cycle in which it needs a slot that the solver has not yet freed, which is the architecture's answer to the requirement that a full result stream freeze the pipeline: freezing it in the same cycle as the result stream fills would hang the block (design review, finding 4). The slot stall starts at the first strip column of the unit whose slot is busy. The stall for a cycle is decoded in the cycle before from registered state, assuming no arrival. Each skid buffer holds three words and its ready is registered, and a buffer that holds two or more words never stalls the next cycle, so a sustained stream shows no gaps.

The stall register is replicated, one copy per region (upscaler, window, box sums, Wiener, each candidate, unit sums), each placed in its region. Each copy drives the enables of its region's clock gates, one gate for at most 64 registers. A gate's enable is "not stalled, or in reset", so that synchronous resets reach every gated register. The gates of the upscaler's word intake add "or the lane group lacks a word that the next executing column needs", so that in a stalled cycle the intake loads only to end a wait for words. The input buffers' entries load on arrival in any cycle and shift as the intake takes words. The decode for the next cycle also goes, unregistered, to the pipeline's memory wrappers (see "Memories").

At least 80% of flip-flops sit behind gates that the stall shuts. The rest run on their own handshakes or enables: the input buffers, which load on arrival, the boundary-row writer, the capture of the boundary-row and unit-sum memories (both read outside the stall), the slot bookkeeping, the solver, the result buffer, the AXI registers and the synchronizers.

Memories
--------

================= ================== ==================================================================
Instance          Macro              Contents
================= ================== ==================================================================
``u_win_rows``    fakeram_256x128    six upscaled rows of up to 512 columns, two columns a word
``u_bnd_rows``    fakeram_256x128    the four unscaled boundary rows of one stripe edge
``u_sgr0_a``      fakeram_256x128    A of the stored rows of both passes, two columns a word
``u_sgr0_b``      fakeram_256x128    B of the same rows
``u_unit_sums``   fakeram7_64x256    16 unit slots of four words
================= ================== ==================================================================

The block is built with one candidate (CANDIDATES = 1). The first synthesis of the whole RTL (runs/place-1.rst) gave 63,722 cells, of which the candidate took 17,061 and the shared box sums 6,371. A second candidate would add about 17,000 cells and two memories, about 81,000 cells in all, further from the requirement's 50,000 than one candidate, so one was chosen for ``sru``. Its record's candidate-1 fields are zero, with ERRS1 equal to ERR0. Encoder parts that choose between two parameter sets per frame get the derivative ``sru_dual``, with two candidates and seven memories ("Derivative ``sru_dual``" below).

Every macro is single-ported. The row memories pack two columns a word and alternate a read and a write-back, which gives one column a cycle. A row of odd length keeps its last column in registers.

Read data is valid only in the cycle after a read. Each wrapper captures it in a register that loads only in the cycle after a read and holds until the next read. The owners' write and chip enables of the pipeline's memories are gated by the stall.

The window-row memory and the self-guided A and B memories capture only in an unstalled cycle. When a read is followed by a stall, the wrapper keeps its read flag through the stall and reads the same word again in the stall's last cycle, which it knows from the stall decode for the next cycle, so the capture loads in the first unstalled cycle exactly as it would have without the stall. The macro's chip enable is therefore "the owner reads or writes and is not stalled, or the read flag is held and the next cycle is not stalled", and its write enable is low in the repeated read. While stalled, the owner shows the address of its last read, derived from the state that the read left:

- the window unit reads in the first column of each pair the word of the next pair (word 0 for the row's last pair), and a stall after that read freezes it in the pair's second column, where it shows that same word instead of the word it writes back;
- the candidate's read pointer moves to one past each read's address, modulo 256, and only on a read, so the pointer less one is the last read's address.

The pipeline never writes these memories in a stall, so the repeated read returns the same word. The boundary-row and unit-sum memories are read outside the stall, by the boundary writer's merge and by the solver, so their captures load after every read. The boundary reader issues a read only once the lanes have taken its last captured pair or it has parked the remaining word in its hold register, so a held lane intake never lets a read overwrite a word that has not been taken. The project's own behavioural models of the macros replace a word on a write and give undefined read data after any cycle without a read.

Each wrapper clocks its macro through a gate of its own, enabled by the macro's chip enable (the repeated read included). The macros' view charges 1.345 pJ on every clock edge, accessed or not, 2.85 mW for a macro clocked in every cycle, and on the sustained workload the chip enables are high in 1.8% (boundary rows) to 93.7% (window rows) of the cycles (runs/power-1.rst). A macro that gets no edge keeps its words and its output, and the capture loads only in the cycle after a read, so the gate changes nothing that the owner sees. In shift the gate is open through its test enable, as every other gate is.

Clocks, resets and modes
------------------------

``axi_clk`` is ``clk`` divided by 2 outside the block. The constraints make it a generated clock of ``clk``, so AXI-to-core transfers are timed in one core period. The configuration registers are copied into core-side shadow registers when a column starts, and the core's status is sampled by the AXI side. The two clock trees are balanced against each other and their skew is checked at the crossing registers.

Each reset is taken into its own domain by a two-flop synchronizer built from plain flip-flops without asynchronous clear, so assertion and release are both synchronous and the synchronizer's first stage is its only asynchronous input. All other registers reset synchronously from the second stage. No scan flip-flop of the kit has an asynchronous reset, so none is needed. Reset lengths and effects are in doc/interface.rst.

Each SRAM's clock comes from its wrapper's gate. The clock tree stage sets the gate's clock pin aside while the tree is built, so that the SRAMs get no macro tree of their own, and then hangs it on the register tree through a buffer of its own, at the net where the macro's pin is clocked within about 10 ps of the ungated flip-flops on that net. An SRAM still more than 5 ps late moves up to the earlier net and takes delay buffers until it is within 5 ps, because a late SRAM pin takes from the hold of its inputs, which need 50 ps. The gate drives the macro's 25 fF pin alone, and is upsized from the wrapper's ICGx2 to ICGx5, which takes 46 ps to do so at SS against 75.

In ``shift`` both clocks run at 200 MHz from the tester, ``scan_en`` is high and the clock gates are open through their test enable. Chains 0 to 6 hold the ``clk`` domain and chain 7 the ``axi_clk`` domain, so no chain crosses clocks. Synchronizer flip-flops stay out of the chains.

Timing budget
-------------

At SS, 0.63 V, 100 C, the 833 ps period loses 28 ps to uncertainty, about 100 ps to a scan flip-flop's clock-to-output and setup in LVT, about 35 ps to the 5% derate of the data path, about 20 ps to the derate of the clock path and about 25 ps to skew between gated and free branches. That leaves about 625 ps of logic and wire, about 16 LVT levels at 40 ps or 19 SLVT levels at about 33 ps. Every product is therefore split into a partial-product stage and a final-add stage, and a 36-bit add fits in half a cycle. The pipeline was cut for 943 ps, where the same budget leaves about 730 ps, and its longest paths have 15 to 24 levels (runs/speed-1.rst). They close at 833 ps with SLVT on their critical cells, within the specification's 28% of cells, and no stage was added. A clock gate is clocked about 90 ps ahead of the registers behind it, so the stall decode into the gate enables has that much less than the budget above. Those paths have 13 to 15 levels and keep +83.7 ps at 833 ps (runs/speed-2.rst). Synthesis maps for 943 ps, so that the netlist keeps the floorplan's starting utilization, and the layout's timing repair closes 833 ps by Vt and size. The SRAMs have only a typical view and take a 10% derate, so a read costs about 240 ps and a register follows the output after at most one short level of logic. Input ports land on a register near their pins, and ready and result outputs come straight from registers.

Floorplan
---------

The RTL was frozen at commit b2dbb8e. Its synthesis gives 16,248 um2 of cells and macros (7,174 um2 of SRAM), so at 53% and 1.5:1 the core is 216.864 x 142.560 um and the die 221.184 x 146.880 um (32,488 um2), with the width stepped to whole sites and whole periods of the M7 tracks and the height to whole rows. From the freeze on, an RTL change needs a reason from a report, a review or a failing test.

The outline is fixed from the freeze on. The flow takes the die and core as settings instead of sizing them from the netlist again, so that a closure change cannot move the macro's edges, pins or reserved tracks under the encoder core's plan. The floorplan check compares the layout with the fixed outline and reports the starting utilization that a new netlist gives in it (52.99% after the gating change of commit f8e4e58 and 53.11% for release 3.0's netlist, against the 53% target with one point of tolerance). A netlist synthesized for 833 ps took 54.84%, so synthesis maps for 943 ps (Timing budget). Data flows west to east in five bands:

- west: skid buffers along the west pins, the upscaler, and ``u_bnd_rows`` against the north edge with its pins facing west into the upscaler;
- window: ``u_win_rows`` against the north edge, back to back with ``u_bnd_rows``, pins facing east into the window unit;
- centre: window unit, box sums and Wiener statistics around the broadcast registers;
- candidate: the candidate between ``u_sgr0_a`` (pins east) and ``u_sgr0_b`` (pins west), both against the south edge;
- east: ``u_unit_sums`` against the north edge with pins facing west, the unit sums, solver, result buffer and AXI registers along the east pins.

Macros stay in orientation R0 or MY, so their M4 pins keep a horizontal layer, and sit flush with a core edge with a halo for the hold buffers that each SRAM input needs.

Power and layers
----------------

Signal routing uses M2 to M7. One M7 track in three, counted from the die's west edge, is reserved for the encoder core's buses crossing overhead. The flow removes those tracks from the router and the abstract leaves them open. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps at most 96 nm wide between reserved tracks, which are the block's supply pins. SRAM supply pins on M4 are strapped on M5. Static IR drop stays within 3% per rail with 2.5 mW added to each SRAM.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 draws 54.97 mW on the sustained workload at TT at 833 ps and 50.10 mW at 943 ps, 1,186 and 1,224 nJ for the whole workload, against the release's goal of 1,300 nJ (runs/speed-2.rst, runs/release-3.0.rst). The energy of a workload hardly moves with the period, because the same transitions happen in each cycle, and the longer run at 943 ps adds only its leakage and the SRAMs' fixed 2.5 mW each. At 833 ps the SRAMs take 21.8 mW, 12.5 mW of it the 2.5 mW that sign-off adds to each, registers 15.0 mW, combinational logic 11.7 mW, the clock tree and gates 5.7 mW and leakage 0.7 mW. Release 2.0 drew 51.0 mW and 1,247 nJ at 943 ps. Release 3.0 draws less at that period because its repair started from a lighter netlist and left 2% less cell area and 5% less wire, while its 7.4% of SLVT cells add little leakage. The SRAM clock gates (Memories) save 6.1 mW against release 1.2, and the spare groups' gates (Spare cells) 0.1 mW. Three clock edges in four still find a register's D equal to its Q, because the workload never stalls within a column and the stall-driven gates stay open. Enables on the registers that hold longest are the next lever (runs/power-1.rst, "Levers").

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

Every register, the clock tree, the stall copies and the window's broadcast copies switch together at the rising edge of ``clk``, so much of a cycle's charge is drawn within a quarter cycle of it. The kit's decap cells have no Liberty view, so their capacitance between VDD and VSS was simulated at TT and 0.7 V from the kit's extracted netlists (``flow/decap.sp``, ``make decap-capacitance``). An AC run at 1 GHz and a 10 mV ramp agree within 0.5%, and the Vt moves the figure by 2% at most.

========== ===== ======================== ================
Cell       Sites C (fF), LVT / RVT / SLVT fF/um2, RVT
========== ===== ======================== ================
DECAPx1    4     0.57 / 0.56 / 0.57       9.6
DECAPx2    6     1.15 / 1.13 / 1.16       13.0
DECAPx4    10    2.22 / 2.19 / 2.23       15.0
DECAPx6    14    3.28 / 3.25 / 3.31       15.9
DECAPx10   22    5.42 / 5.36 / 5.47       16.7
========== ===== ======================== ================

The same deck gives quiet logic cells, at rest with every input low, 9.7 (INVx1) to 15.8 fF/um2 (FAx1), and 13.3 fF/um2 over the block's combinational mix.

Each rail carries the whole charge of a cycle, ``Q = P * T / V``, because VDD delivers what VSS takes back. Release 3.0 draws 54.97 mW on the workload at TT at 833 ps (runs/speed-2.rst). Its 54.2 mW of switching and internal power is 64.5 pC a cycle, and the 0.74 mW of leakage is a steady current. In the first quarter cycle (208 ps) after the edge reaches the registers we count all of the registers' charge, because they and their fanout launch on that edge, half of the clock tree's and the SRAMs' charge, which switch on both edges (the SRAM views put equal energy on each), and half of the combinational charge, which spreads over the logic depth:

=============== ===== =========== ======== ===========
Group           mW    pC a cycle  In burst pC in burst
=============== ===== =========== ======== ===========
registers       15.0  17.9        all      17.9
clock tree      5.7   6.8         half     3.4
combinational   11.7  13.9        half     7.0
SRAMs           21.8  26.0        half     13.0
total           54.2  64.5                 41.2
=============== ===== =========== ======== ===========

The SRAM figure holds the 2.5 mW added to each SRAM and leaves out their leakage. The charge of a cycle hardly moves with the period, since the same transitions happen in each cycle. Release 2.0 drew 67.8 pC a cycle and 42.7 pC in the burst at 943 ps, with more cells and wire. The block's own capacitance in the burst is that of the quiet combinational cells and their wires, as estimated for release 1.1. About four fifths of the combinational nodes are quiet in a cycle (their 14 pC is a sixth of what every node switching once would draw), which gives 65 pF from 6,053 um2 at 13.3 fF/um2, and half of the quiet wires' 49 pF to ground faces the other rail, 20 pF. Registers and clock cells switch in the burst and are not counted, and the SRAM views give no capacitance. That is 84 pF in all.

The SS corner's 0.63 V leaves 10% of VDD for losses in the supply. Static drop may take 3% per rail (0.84% on VDD and 0.86% on VSS in release 3.0's sign-off run) and the regulator about 2%, so we give dynamic droop 5% of VDD across a cell (VDD droop plus VSS bounce), 35 mV. On its own capacitance the block would lose 41.2 pC / 84 pF = 0.49 V, so by itself it cannot ride through the burst at all. Holding 35 mV on local charge alone needs 1.18 nF, of which 1.09 nF is decap, about 68,000 um2 at 16 fF/um2 or 2.2 times the core.

The rows left free after the clock tree, the repairs on the global routes and the spare groups (Spare cells) are 12,422 um2, 40% of the core in release 3.0. Later repairs need little of it: the ECO stage of release 2.0 placed 135 new or resized cells, and that of release 3.0 placed 37. Decaps therefore take at most three quarters of the free sites in every bin of 20 rows by 100 sites (5.4 x 5.4 um), and at most half in the SRAM hold rooms.

``flow/decap.tcl`` places them before detailed routing, so that the router sees them. Gaps within two rows and 1.08 um of the clock tree's buffers and gates, the stall copies, the broadcast copies and the cells on the SRAM pins are filled first, and the rest of each bin's share is spread evenly. A gap is filled from its left end with the widest decaps that fit. Each decap takes the Vt of the cell on its left, as the fill cells do, and is fixed. The ECO removes only the fill cells, and should a repair find no site, it removes the decaps within 1 um of the new cells and legalizes again.

The block carries 43,322 decaps in 9,062 um2 (73% of the free area), 145.1 pF, and 229 pF with its own. Area limits the decap far below the need: by local charge alone the burst costs 41.2 pC / 229 pF = 0.18 V, 26% of VDD. That figure leaves out the charge that the top level brings in through the M7 straps during the burst. The grid's worst-node resistance (5.89 and 6.04 mV of static drop at the 78.5 mA average, 152 mOhm for both rails) refills the local capacitance in about 35 ps, so with a stiff supply above the block the droop is the grid's drop at the burst's mean current of 41.2 pC in 208 ps, 0.20 A, about 30 mV or 4.3% for both rails together, within the budget of 35 mV. At 943 ps the same burst spreads over 236 ps and the droop is about 27 mV. Which of the two holds depends on the encoder core's grid and package. No dynamic drop analysis was run, because the sign-off command checks static drop only.

Spare cells
-----------

The block carries groups of spare cells, so that a functional ECO after tape-out can be made in metal alone. We expect such an ECO to need at most a few tens of gates and a few flip-flops in one region. Each group holds 17 gates, 2 flip-flops and the clock gate of the flip-flops, and in release 1.1 the two groups nearest any point of the standard-cell area lay within 37.1 um of it, so every region has 34 gates and 4 flip-flops within about that distance.

============ ========================= ===== =========================================
Kind         Cell                      Count Inputs
============ ========================= ===== =========================================
``inv``      ``INVx2_ASAP7_75t_R``     2     tied low
``buf``      ``BUFx2_ASAP7_75t_R``     2     tied low
``bigbuf``   ``BUFx4f_ASAP7_75t_R``    1     tied low
``nand``     ``NAND2x1_ASAP7_75t_R``   3     tied high
``nor``      ``NOR2x1_ASAP7_75t_R``    3     tied low
``aoi``      ``AOI22x1_ASAP7_75t_R``   2     tied high
``oai``      ``OAI22x1_ASAP7_75t_R``   2     tied low
``xor``      ``XOR2x2_ASAP7_75t_R``    2     tied low
``flop``     ``SDFHx1_ASAP7_75t_R``    2     D, SI and SE tied low, CLK from the group's gate
``gate``     ``ICGx1_ASAP7_75t_R``     1     ENA and SE tied low, CLK on ``clk``
``tielo``    ``TIELOx1_ASAP7_75t_R``   1     (drives the low inputs)
``tiehi``    ``TIEHIx1_ASAP7_75t_R``   1     (drives the high inputs)
============ ========================= ===== =========================================

A group takes 180 sites (2.62 um2). The flip-flop is the scan flip-flop that the design's flip-flops are swapped to. No cell but the clock gate is one that the flow bars (``SRU_DONT_USE_CELLS``), which bars clock gates only so that repair never picks one. The kit has no two-input multiplexer, so an AOI22 with an inverter serves as one, and an AOI22 or OAI22 with one input left on its tie serves as an AOI21 or OAI21. The inputs of the NAND2 and AOI22 gates go to the group's TIEHI and all others to its TIELO, which splits the load between the two tie cells (14 and 29 inputs). Every output is left open.

Every spare is RVT. RVT is the Vt of 74% of the placed cells, so most neighbours match, and it draws no threshold implant, whereas the LVT and SLVT implants follow the kit's select-layer rules, at least 108 nm wide (ASAP7 design rule manual, section 3.7). A spare therefore never leaves a narrow implant shape beside a neighbour, and an idle spare leaks less than it would in LVT. SLVT is never used, because a cell that waits unused for the life of the product should not spend the leakage budget. A spare abuts only RVT cells and keeps one free site from any other, which the fill of the neighbour's Vt closes after routing.

The die is cut into 8 x 8 tiles of 27.648 x 18.360 um (16 steps of 1.728 um by 68 rows), and each group is placed around the centre of its tile, widest cell first, on the free sites nearest the centre. Eight centres fall on an SRAM, its halo or its hold room. Each of them moves to the nearest standard-cell area, and is kept if it lands more than half a tile height (9.18 um) from every other group. The five over ``u_bnd_rows`` and the one over the south end of ``u_unit_sums`` are kept, and the two over the rest of ``u_unit_sums`` are not, which leaves 62 groups, each at most 6.9 x 3.8 um in release 3.0. Every point of the standard-cell area lies within 23.1 um (Manhattan distance) of a group's centre, about the distance from a tile's centre to its corner (13.824 + 9.18 um).

The 62 groups hold 1,364 cells (1,054 gates, 62 clock gates, 124 flip-flops and 124 tie cells) in 179.0 um2, 1.38% of the 12,929 um2 of rows that detailed placement leaves free in release 3.0. The spare flip-flops count in the stall-gated share as flip-flops behind no stall-driven gate.

The spares are placed after detailed placement and before the clock tree (``flow/spares.tcl``). They are fixed, so that no later legalization moves them, and the gates, tie cells and tie nets are marked dont_touch, so that no repair resizes, buffers or removes them. The flip-flops and the clock gate are not, because the tree builder cannot connect a dont_touch sink.

Each group's clock gate sits on ``clk`` before the tree is built, and the group's two flip-flops on the gate's output, so the tree builder balances one gate a group, and an ECO can use a flip-flop with no clock wire of its own. The gate's enable and test enable are on the group's TIELO, so idle spare flip-flops take no clock edge, in shift too. An ECO that uses a spare flip-flop moves the gate's enable (ENA) to the group's TIEHI in metal, which opens the gate for both flip-flops of the group. Until release 1.2 the spare flip-flops hung on ``clk`` themselves, and they and their share of the tree drew 0.36 mW on the workload (runs/power-1.rst).

Release 1.1 chose between clock pins tied low and clock pins on ``clk``. Both passed the early sign-off run, and after the clock tree stage, with placement parasitics, they compared as follows:

======================================== =============== =================
Figure                                   Clock pins tied Clock pins on clk
======================================== =============== =================
``clk`` insertion delay, mean at SS (ps) 226.3           265.5
Leaf buffers                             460             541
Clock wire (um)                          21,957          23,607
Delay buffers at the root of ``axi_clk`` 4               6
Clock tree power, default activity (mW)  4.90            5.32
Worst setup slack at SS (ps)             18.4            26.9
Worst hold slack at FF (ps)              5.1             5.3
======================================== =============== =================

On ``clk`` the tree came out about 40 ps later, with 81 more leaf buffers and 0.4 mW more power. Release 1.1 took that cost so that an ECO needs no change to the clock tree. The group's gate keeps that property, and sheds most of the cost.

The checks tell spare cells from the design's own by the instance name prefix ``spare_``. The SLVT share counts spares as cells and fails on an SLVT spare. The gating share counts spare flip-flops with all others and reports them apart, and fails unless each spare flip-flop is clocked through its own group's gate alone, with the gate's enable and test enable on the group's tie cells, and its enable on the low tie while no flip-flop of the group is in use. The floorplan check and the scan shift simulation require every scan flip-flop except the spares on a chain, and no spare on one. A spare flip-flop whose D has left its tie net is in use, and a metal-only ECO names every spare that it uses in its record, which the scan shift simulation and the gating share read (``SCAN_SHIFT_ECO_SPARES``, ``CHECKS_ECO_SPARES``). They take each spare flip-flop in it as a functional flip-flop off the chains, which the gating share counts as behind no stall-driven gate, and they fail when a spare flip-flop is in use without being named or is named without being in use. A spare flip-flop in use is clocked one ICGx1 later than a flip-flop on the leaf that clocks its group's gate, about 33 ps at SS and 17 ps at FF, which an ECO must time.

STALLED and release 1.2
-----------------------

Release 1.2 added STATUS bit 4, STALLED, and ID 0x5352_0002 as a metal-only ECO of release 1.1's layout on 20 spare cells, so that a chip built on release 1.1's base layers needed only new metal masks (runs/eco-1.rst; commit 79cc5db builds it). From release 2.0 the change is part of the RTL, and the layout is built anew. STALLED is an ordinary register of ``sru_regs``: it samples the first candidate's stall copy while the upscaler's span is under way, is cleared by a core reset and by the take (doc/interface.rst, "STATUS fields"), sits behind no gate, because it must see the stalls, and is swapped and stitched into a scan chain like every other register. The patch, the ECO stage and its sign-off configuration were retired with the fold.

Verification
------------

The reference model (model/sru_model.sv) is an untimed SystemVerilog package that computes every record of a processing column from its configuration and input rows, written from this note. The self-checking testbench drives the ports as doc/interface.rst specifies and compares every record with the model.

The RTL also asserts, in every RTL run, the rules that the ports cannot show: a capture of the window-row or self-guided memories never loads at the end of a stalled cycle, the upscaler's intake state and preload never load at the end of a stalled cycle in which their lane group lacks no word, and the window never enters the below-edge mode at depth 0. Each assertion sits at the gated clock of the registers that it protects. Both simulators report them on copies of the RTL with the gating change undone (runs/gating-1.rst).

The sign-off mutation check passes with 27 of 30 mutants caught over all modules and 20 of 20 in control logic, in release 3.0's sign-off as in releases 1.1 to 2.0 (runs/release-3.0.rst). The SRAM clock gates and the spare gates need no bench of their own: a gate whose enable sticks low stops its macro and fails every run, and one whose enable sticks high changes only power. The gate takes one test away, though. The project's macro models give undefined read data after a clock edge without a read, and with the gate a stall gives the macro no edge, so it keeps the word that was read before the stall. The repeated read in the stall's last cycle then returns a word that the macro already shows, and a mutant that drops it, or drops the stall decode that times it, would change nothing that the bench sees. No such mutant was drawn in the sign-off of release 2.0 or 3.0. The repeated read stays, because the macros' views do not say that the output holds without an edge.

From release 2.0 to release 4.0 the bench in tb/ was locked as release 1.2's, and releases 2.0 and 3.0 needed no other, since release 3.0's enable change is proved equal to release 2.0's RTL (below). Release 4.1 adds cases to it and to the derivative's bench (Range ends, and Solver cycles and slot waits, below), and removes, shortens or loosens no run, case, seed, check or comparison of either. The mutants run on netlists, which hold no assertions. Three survive, and no test at the ports can catch them, because none changes a record or any port behaviour that doc/interface.rst fixes:

- the window's row-source constant for row 1 (``3 + depth``, bit 1 inverted) selects a source only in a state, below an edge at depth 0, that the row state never reaches after a reset, because the window enters that mode only one to three rows from an edge and takes its depth from the same count; the RTL asserts in every run that the state is never entered;
- the reset value of the core-side copy of ROWS is overwritten at every take, and nothing reads it between a core reset and the next take;
- the window-row capture's stall term stuck at 0 makes the capture load again in stalled cycles, where nothing reads it, and the repeated read restores the word before the stall ends, so only power changes; the RTL assertion on the capture reports it in RTL runs.

A fourth survived up to release 1.1: the intake's lack decode with its lookahead-count term stuck at 1, which lets the reconstruction intake take words in stalls caused elsewhere. From release 1.2 the interface fixes when ``rec_ready`` is high in such a stall (doc/interface.rst, "Reconstruction words in a stall"), and the bench's backpressure run checks it at the ports, which catches that mutant in both simulators.

Release 3.0's RTL differs from release 2.0's only in the enables of the upscaler's three lookahead gates, which now also take the lane group's intake-open term, decoded from the second stall copy ``stall_lane``. ``make equiv-release`` compares the two RTLs unit by unit. Each unit of release 3.0 is synthesized alone and proved equal to a reference of the same unit in release 2.0's RTL, and the top is proved with every unit as a black box, so each compare point of every unit is proved. The upscaler is the one point set aside. With its two stall inputs apart it differs from release 2.0 at exactly the three lookahead enables, and only in a cycle in which ``stall`` is low and ``stall_lane`` is high. The top never gives that cycle, because both inputs come from bits of one register in ``sru_stall`` that load the same decode and reset together, so they are equal from the first clock edge. With the two inputs on one wire, as the top drives them, the upscaler is proved equal. The target fails unless every job ends so. No unit was retimed. A proof of the whole design at once, release 2.0's RTL against release 3.0's netlist, ended with no verdict after 22 minutes and is not used.

Release 2.0's RTL differed from release 1.2's only in the two SRAM wrappers, which gate each macro's clock. Its equivalence with release 1.2 rests on the sign-off equivalence of its netlist with its RTL, the RTL diff and the bench (runs/release-2.0.rst). No output depends on the macro clock's edges without an access: a macro without an edge keeps its words, and the capture loads only in the cycle after a read, which always has an edge.

Range ends
~~~~~~~~~~

Both benches run every configuration field at both ends of its range (doc/interface.rst, "Configuration fields and their ranges"), together with the cases that the interface singles out: strips at one or both plane edges, rows shorter than 24 columns, stripe edges in or beyond the last rows, planes of a few rows, restarts at the first and last column of a row, and the parameter sets at their ends. Each bench compares all 256 bits of every record with the model in every run, and every run of both benches ends with 0 errors. The bench of ``sru`` prints a ``CASE`` line with the number of differing records for each range-end column. The bench of ``sru_dual`` prints a ``RANGE`` line with the ends that each of its range columns reaches. The table gives the run and the column that reach each end, with the column's label as the logs of the current RTL print it.

.. list-table:: Range ends and the columns that reach them
   :header-rows: 1
   :widths: 16 18 33 33

   * - Field or case
     - End
     - ``sru``, run and column
     - ``sru_dual``, run and column
   * - ROWS
     - 1
     - edges 6 "ROWS 1 luma, both edges", edges 13 "ROWS 1 chroma, left edge"
     - edges 6 "range: one row, one column", chroma 5 "range: chroma, one row, one column"
   * - ROWS
     - 8191
     - edges 43 "ROWS 8191, STRIP_COLS 1", edges 48 "ROWS 8191 chroma, STRIP_COLS 1"
     - edges 17 "range: tallest plane, one column", edges 22 "range: chroma, tallest plane, one column"
   * - STRIP_COLS
     - 1
     - edges 30 "STRIP_COLS 1 and IN_COLS 1, luma 9 rows, both edges", edges 31, 43
     - edges 6, 16, 17, chroma 5 "range: chroma, one row, one column", chroma 10, 15
   * - STRIP_COLS
     - 479
     - edges 5 "largest strip", edges 34 "STRIP_COLS 479 at 2x, right edge"
     - edges 5 "largest strip", edges 12 "range: nine rows, widest strip"
   * - IN_COLS
     - 1
     - edges 30, 31 "STRIP_COLS 1 and IN_COLS 1, chroma 1 row, both edges", edges 43
     - edges 6, 16, 17, chroma 5, 10, 15
   * - IN_COLS
     - 512
     - edges 35 "IN_COLS 512, 7 units inside the plane"
     - edges 12 "range: nine rows, widest strip"
   * - STEP
     - 8192
     - edges 36 "STEP 8192, left edge", edges 0, 4
     - edges 8 "range: three rows, right edge only, half step", chroma 6
   * - STEP
     - 16384
     - edges 37 "STEP 16384, chroma right edge", edges 5, 30, 31, 35, 43
     - edges 6, 12, 16, 17, chroma 5, 10, 12, 15
   * - RESTART_COL
     - 1
     - edges 38 "RESTART_COL 1"
     - edges 10 "range: five rows, restart at column 1"
   * - RESTART_COL
     - ``AL+W+AR-1`` (69)
     - edges 39 "RESTART_COL 69, AL+W+AR-1"
     - edges 11 "range: eight rows, restart at the last column"
   * - RESTART_EN
     - 1
     - edges 38, 39, columns 1 "plane strip 1, restart", gaps 0, random 2, 5
     - edges 10, 11, columns 1 "plane strip 1, restart", gaps 0, random 2, 5
   * - RESTART_POSITION
     - 3 samples above column ``RESTART_COL-1``
     - edges 44 "RESTART_POSITION +3 samples, fraction 16383, RESTART_COL 69, taps to sample U-1", edges 47 (right edge)
     - edges 18 "range: six rows, restart 3 samples up at the last column", edges 21 (right edge)
   * - RESTART_POSITION
     - 3 samples below column ``RESTART_COL-1``
     - edges 45 "RESTART_POSITION -3 samples, fraction 0, RESTART_COL 1, taps from sample 0", edges 46 (left edge)
     - edges 19 "range: five rows, restart 3 samples down at column 1", edges 20 (left edge)
   * - SET0
     - 0
     - sets 16 "SET0 0 SET1 0, ROWS 1 luma", sets 18 "SET0 0 SET1 15, ROWS 1 chroma"
     - sets 26 "range: sets 0 and 0, one row" to 29, edges 6, chroma 6
   * - SET0
     - 15
     - sets 17 "SET0 15 SET1 0, ROWS 2 luma", sets 19 "SET0 15 SET1 15, ROWS 2 chroma"
     - sets 30 "range: sets 15 and 0, one row" to 33, edges 7, chroma 5, 15
   * - SET1
     - 0
     - sets 16, 17 (written, no candidate 1)
     - sets 26, 27, 30, 31, edges 7, chroma 6, 13
   * - SET1
     - 15
     - sets 18, 19 (written, no candidate 1)
     - sets 28, 29, 32, 33, edges 6, chroma 5
   * - FIRST_UNIT_COL
     - 0
     - edges 40 "FIRST_UNIT_COL 0, 2 units"
     - edges 7 "range: two rows, left edge only" and 21 other range columns
   * - FIRST_UNIT_COL
     - last unit at 255
     - edges 41 "FIRST_UNIT_COL 255, 1 unit", edges 42 "FIRST_UNIT_COL 253, 3 units"
     - edges 6 (255), edges 12 (249, 7 units)
   * - STRIPE_HEIGHT, STRIPE_OFFSET
     - 64 and 8, luma
     - every luma column
     - every luma column
   * - STRIPE_HEIGHT, STRIPE_OFFSET
     - 32 and 4, 4:2:0 chroma
     - edges 13 to 19, 24 to 27, 48, chroma 0, 1, 3
     - edges 22, chroma 0, 1, 3, 5 to 15
   * - STRIPE_HEIGHT, STRIPE_OFFSET
     - 64 and 8, 4:4:4 chroma
     - edges 28 "ROWS 1 chroma 4:4:4, both edges", edges 29, chroma 4 "chroma 4:4:4 stripes"
     - chroma 4 "chroma 4:4:4 stripes"
   * - LEFT_EDGE, RIGHT_EDGE
     - both
     - edges 0 "both plane edges"
     - edges 0 "both plane edges", edges 6
   * - LEFT_EDGE, RIGHT_EDGE
     - left only
     - edges 1 "left edge, last stripe one row"
     - edges 1, edges 7 "range: two rows, left edge only", chroma 6
   * - LEFT_EDGE, RIGHT_EDGE
     - right only
     - edges 2 "right edge, last stripe two rows"
     - edges 2, edges 8, chroma 7 "range: chroma, three rows, right edge only"
   * - LEFT_EDGE, RIGHT_EDGE
     - neither
     - edges 3 "two stripe edges", edges 35
     - edges 3, edges 14, chroma 9 "range: chroma, five rows inside the plane"
   * - Row shorter than 24 columns
     - ``N`` of 3, 23, 24
     - edges 30 (3), edges 32 "STRIP_COLS 21, row of 23 columns", edges 33 "STRIP_COLS 22, row of 24 columns"
     - edges 6 (3), edges 9 "range: four rows of 20 columns" (22), chroma 8 (18), columns 54 (24)
   * - Plane of 1, 2, 3, 4, 5, 8 and 9 rows, first stripe edge beyond it
     - luma
     - edges 6 to 12, "ROWS 1 luma, both edges" to "ROWS 9 luma, both edges"
     - edges 6 to 12, "range: one row, one column" to "range: nine rows, widest strip"
   * - The same
     - 4:2:0 chroma
     - edges 13 to 19, "ROWS 1 chroma, left edge" to "ROWS 9 chroma, left edge"
     - chroma 5 to 11, "range: chroma, one row, one column" to "range: chroma, nine rows"
   * - Stripe edge in row ``H-1``, ``H-2``, ``H-3`` and ``H-4``
     - luma, 57 to 60 rows, edge 56
     - edges 20 to 23, "ROWS 57 luma, both edges, edge at row 56, 0 above the last" to "... 3 above the last"
     - edges 13 to 16, "range: edge in the last row" to "range: edge three rows before the last"
   * - The same
     - 4:2:0 chroma, 29 to 32 rows, edge 28
     - edges 24 to 27, "ROWS 29 chroma, right edge, edge at row 28, 0 above the last" to "... 3 above the last"
     - chroma 12 to 15, "range: chroma, edge in the last row" to "range: chroma, edge three rows before the last"

In ``sru`` every column from edges column 6 on and sets columns 16 to 19 prints its ``CASE`` line with 0 records that differ. Edges columns 0 to 5 and the columns of the other runs are compared in the same way and print no ``CASE`` line. ``sru`` has no candidate 1, so SET1 is written and has no effect, and its records carry S1_SET 0 and ERRS1 equal to ERR0, as the model gives with one candidate. In ``sru_dual`` the range columns are listed by their ``RANGE`` lines.

ROWS 8191 runs on both macros on a strip of one column, in luma and in 4:2:0 chroma. The luma column has 128 stripe edges and the chroma column 256, and each gives 128 records, unit rows 0 to 127, equal to the model's. On ``sru_dual`` SPAN_CYCLES reads 196,584 for each, which is 8191 rows of 24 cycles, and STALLED reads 0. The row counters of the upscaler and the window are 14 bits wide and end a column at row time ``H+2``, so these planes take them to 8193, beyond the 13 bits of ROWS. The edges run has its own watchdog of 650,000 cycles for these planes, against 400,000 in the other runs.

RESTART_POSITION is run at both ends of its margin, in luma. Its whole-sample part lies 3 samples above that of column ``RESTART_COL-1`` with the largest fraction (16383), and 3 samples below with a fraction of 0. Each bench checks the configuration that it draws, and fails if the jump, the fraction or the reach of the restart column's taps comes out otherwise. Inside the plane the row is cut so that the restart column's taps end on sample ``U-1`` (restart at the last column, 69) or start on sample 0 (restart at column 1). At a plane edge they run past the row's first or last sample and are clamped. An upscaler that allows a jump of at most one sample between columns passes every other column of both benches, and fails exactly these four columns on each macro, with 4 records that differ.

The model at the ends
~~~~~~~~~~~~~~~~~~~~~

The reference model (model/sru_model.sv) follows the AV1 decoder wherever a plane edge, a stripe edge or a short plane leaves it a choice. We read its code for tiny and tall planes against the upscaling process (AV1 Bitstream and Decoding Process Specification, section 7.16) and the loop restoration process (section 7.17), and found no point at which it departs from the specification.

Stripe edges near the last row. AV1 first clamps a sample's row to the plane, ``0`` to ``PlaneEndY``, and only then compares it with the stripe's ``StripeStartY`` and ``StripeEndY``. A row above the stripe is read from the upscaled deblocked frame at ``Max(StripeStartY - 2, y)`` and a row below it at ``Min(StripeEndY + 2, y)`` (AV1 specification, section 7.17.6, get source sample process). ``window_value`` clamps the row to ``0 .. H-1`` before it compares it with the stripe of the centre row, and takes rows outside that stripe from the edge's boundary rows. A last stripe that ends below the plane therefore replicates CDEF row ``H-1``, and an edge at row ``H`` or below is never read, which is why ``num_edges`` counts only edges above ``H``. With the edge in the last row (``e = H-1``) the stripe above it reads deblocked row ``e`` alone, so the fourth boundary row, ``min(e+1, H-1)``, is never used. With the edge at ``H-2`` it reads rows ``e`` and ``e+1``, and at ``H-3`` and ``H-4`` it reads them as it would inside the plane. The model and AV1 agree.

Planes of one to three rows. The Wiener filter reads rows ``y-3`` to ``y+3`` (section 7.17.4, Wiener filter process) and the box filter reads rows ``i-r`` to ``i+r`` for the A and B of rows -1 to ``h`` of a block (section 7.17.3, box filter process), all through the get source sample process. Rows above 0 therefore read row 0 and rows below ``H-1`` read row ``H-1``. The first stripe spans rows -8 to 55 in luma and -4 to 27 in 4:2:0 chroma, so on a plane without a stripe edge every one of these rows is a CDEF row. ``window_value`` fills the seven window rows of centre ``c`` in the same way, and ``box_rows`` computes A and B of rows ``c-1`` and ``c+1`` from that window. Pass 0 on row 0 thus uses A and B of row -1 computed from row 0 replicated, as the decoder does. On a plane of one row the seven rows are equal, every vertical feature is zero and the vertical Wiener system is singular, so WV_OK is 0. The model and AV1 agree.

Unit rows of short and tall planes. AV1 counts the unit rows of a plane as ``Max((H + 32) / 64, 1)`` for units of 64 rows (section 5.11.57, read loop restoration syntax, ``count_units_in_frame``), and places a row in unit row ``Min(unitRows - 1, (y + 8) / 64)`` in luma and ``(y + 4) / 64`` in 4:2:0 chroma (section 7.17.1, loop restore block process). ``unit_rows`` and ``unit_row_of`` compute the same. A luma plane of fewer than 96 rows therefore has one unit row. A further unit row exists only once ``H`` reaches ``64k + 32``, so with the shift of 8 rows it holds at least 40 rows in luma and 36 in 4:2:0 chroma. A shorter remainder joins the unit row above, which then holds up to 103 rows. A plane of 8191 rows has 128 unit rows, the last from row 8120 to 8190. The model and AV1 agree.

Stripes and units of 4:2:0 chroma. AV1 decides the stripe and the unit row once for each block of 4x4 luma samples, from the luma row of its top (``stripeNum = (lumaY + 8) / 64``), and pass 0 of the self-guided filter takes its row parity from the row within the block (sections 7.17.1 and 7.17.3). The model takes both from the plane row of the centre, as ``(c + SO) / SH`` and ``c & 1``. Blocks start on rows that are multiples of 4 in luma and of 2 in 4:2:0 chroma, and every stripe and unit boundary falls on such a row, so no block straddles a boundary and the parity of a block row is that of the plane row. The model and AV1 agree.

Short rows and one-column strips. AV1 clamps a sample's column to ``0 .. PlaneEndX`` (section 7.17.6) and the upscaler's taps to ``0 .. maxX`` of the decoded row (section 7.16). ``window_value`` replaces strip columns left of 0 by column 0 when LEFT_EDGE is set, and right of ``W-1`` by column ``W-1`` when RIGHT_EDGE is set, and ``upscale_at`` clamps the taps to ``0 .. IN_COLS-1``. On a strip of one column every window column is column 0 and the horizontal features are zero. The model knows no padding. It upscales only the ``AL + W + AR`` columns of ``row_columns``, and the columns that pad a row to 24 lie beyond the plane's right edge, where the window never reads. With STEP 16384 and POSITION 128 every column has phase 0, whose filter takes the centre tap alone, so a row of one sample gives the values that a decoder gets from the decoded samples of a plane one column wide. The model and AV1 agree.

Units with fewer pixels than taps. AV1 defines the filters and not the statistics, so this rule is the project's own. A unit of one pixel or one row gathers its statistics from the same replicated samples that a decoder's filter reads there, so its sums describe the filter that would run on it, and the solver reports a singular system as not solved instead of a filter.

Parameter sets at their ends. Set 0 runs both passes of the self-guided filter, sets 10 to 13 have no pass 0 and sets 14 and 15 no pass 1. The decoder uses the unfiltered sample in place of a pass that is off (section 7.17.2, self guided filter process). For a set without pass 1 the bitstream codes no w1 and sets it to ``Clip3(-32, 95, 128 - w0)``, which is 95 for every w0 in range, and for a set without pass 0 it sets w0 to 0 (section 5.11.58, read loop restoration unit syntax). ``solve_sgr`` gives the same pairs, and ``gather`` sets ``d0`` or ``d1`` to zero for a pass that is off, so the weight of that pass drops out of the predicted error. The model and AV1 agree.

Boundary rows. Rows outside a stripe come from ``UpscaledCurrFrame``, the deblocked frame before CDEF, upscaled by the same process as the CDEF output (section 7.4, decode frame wrapup process, and section 7.16). The model upscales the boundary rows with ``upscale_rows`` at the positions of the reconstruction rows. The model and AV1 agree.

Unit columns. The strip's own count ``max(1, (W + 32) >> 6)`` in ``unit_cols`` equals AV1's count on the plane's upscaled width less FIRST_UNIT_COL, because firmware cuts strips on unit boundaries and only the last strip holds a remainder. ``unit_record`` adds FIRST_UNIT_COL to the local index in 8 bits, and ``check_config`` keeps the last unit at 255 or below. A strip that touches both plane edges is a whole plane, whose first unit AV1 numbers 0, so the ``sru_dual`` column that puts FIRST_UNIT_COL 255 on such a strip (edges column 6) checks the record field and not a plane that AV1 would give.

Solver cycles and slot waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both benches measure the solver's time for every unit at the ports. With ``res_ready`` high, a record's first beat is valid in the cycle after the solver loads it, and the solver takes a unit that was already waiting in the cycle after that load, so two first beats lie the later unit's solve time plus one cycle apart. A unit is known to be waiting once its column is complete, which a later column's first accepted word shows, because the take of a column needs the pipeline drained. That interval is measured exactly, and the bench fails when it exceeds 480 cycles, luma or chroma, on both macros. Every other unit gets an upper bound from its last pixel, which is printed but not judged, because it also holds the pipeline's latency and the wait for the previous record.

The ``columns`` run of each bench solves a unit exactly while a narrow luma plane of 64 rows streams in behind it, one segment a row every 24, 25, 26 and 27 cycles (W = 20, 23, 24 and 25), and a chroma unit under rows every 25 cycles. The bench checks that the rows start before the take and end after the record, and that SPAN_CYCLES equals ``H * N``, so the rows came at that period. Between first beats ``sru_dual`` measures 336, 340, 338 and 351 cycles in luma and 265 in chroma, and ``sru`` 397, 392, 375, 378 and 250 (run release-4.1). The schedule count with steady rows gives 336 to 356 for ``sru_dual`` and 384 to 400 for ``sru``. Release 4.0's RTL fails the ``sru_dual`` case at 25 cycles with 483 (design review, E8). The worst patterns of the count need gaps of 24 to 40 cycles that follow the solver's own steps, which steady rows do not give, so the benches stay below the bounds in "Solver" of the derivative.

The same run makes the solver itself hold the pipeline (design review, E3). Planes of 1 to 8 rows at W = 416 follow each other with the result stream always ready. In ``sru_dual`` a 4-row plane after eleven 1-row planes waits for a slot inside its span (STALLED 1, SPAN_CYCLES 2104 against ``H * N`` = 1676, 428 cycles lost), and in ``sru`` planes of 4, 5 and 8 rows after sixteen 1-row planes lose 173, 173 and 161 cycles. Every record stays exact, and each bench prints the cycles lost, SPAN_CYCLES less ``H * N``.

Derivative ``sru_dual``
-----------------------

``sru_dual`` is the block built with two self-guided candidates (CANDIDATES = 2), for encoder parts that choose between two parameter sets per frame. It is a second flat hard macro beside ``sru``, with the same ports, pin sides and pin order, clocks, resets, modes and port budgets. It is signed off at the specification's targets, ``clk`` at 943 ps and ``axi_clk`` at 1886 ps. Everything above holds for it unless this section says otherwise. ``sru`` keeps its logic, its netlist and its abstract.

The top module ``sru_dual`` (``rtl/sru_dual.sv``) holds one instance ``u_sru`` of ``sru`` with CANDIDATES = 2 and passes every port through. Its design file is ``designs/sru_dual.json`` and its sign-off configuration ``signoff/sru_dual.toml``.

Function
~~~~~~~~

Candidate 1 (``u_sgr1``) runs both guided-filter passes with SET1 on the same window columns and box sums as candidate 0, and accumulates its own ``H00, H01, H11, C0, C1`` by the rules of "Self-guided statistics". The solver fits both candidates for every unit by the rules of "Self-guided, per candidate", and the record carries candidate 1's result in S1_OK, S1_SET, S1_W0, S1_W1 and ERRS1. Firmware reads the candidate count from ID bits 9:8 (doc/interface.rst, "Register map"), so ``sru`` still reads 0x5352_0002 and ``sru_dual`` reads 0x5352_0103 (the interface specification, section "Versions").

The two candidates take the same broadcast column in the same cycle and have the same pipeline, so they end each row segment in the same cycle with the same unit and row tag. The unit sums take one valid and one tag for both, and an RTL assertion checks in every simulation that the two candidates' valids and tags are equal.

Unit sums and slot words
~~~~~~~~~~~~~~~~~~~~~~~~

A luma unit has 29 statistics with two candidates, one more than the 28 fields of a four-word slot. ERR0 therefore leaves the slot for a register file of 16 entries of 36 bits in ``sru_unit``, indexed like the slots and written by the segment update outside the stall. The other 28 fill every field of the slot:

================ ===========================================================================================
Slot word        Statistics with two candidates, statistic ``i`` in bits ``36i+35 : 36i``
================ ===========================================================================================
0                WH.MAA, WH.MAB, WH.MAC, WH.MBB, WH.MBC, WH.MCC, WH.VA
1                WH.VB, WH.VC, WV.MAA, WV.MAB, WV.MAC, WV.MBB, WV.MBC
2                WV.MCC, WV.VA, WV.VB, WV.VC, S1.H00, S1.H01, S1.H11
3                S0.H00, S0.H01, S0.H11, S0.C0, S0.C1, S1.C0, S1.C1
================ ===========================================================================================

Words 2 and 3 hold the sums of two sources. Each update therefore adds into its own fields, clears only its own fields at a unit's first row, and writes the other fields back as it read them. The port serves the Wiener update first, then the candidates', then the solver, as in ``sru``:

============= ====== ==============================================================================
Update        Cycles Port use
============= ====== ==============================================================================
Wiener        7      read 0, read 1, write 0, write 1, read 2, gap, write 2 (fields 0 to 3); the ERR0
                     entry is written with word 2
Candidates    4      read 2, read 3, write 2 (fields 4 to 6), write 3 (all fields)
============= ====== ==============================================================================

The candidates' segment ends 12 cycles after the Wiener segment of the same row, because the self-guided pipeline is deeper, so the two updates never overlap in a word and a read always sees the other source's last write. Both end about 18 cycles after the Wiener segment and hold the port for 11 cycles, within the shortest row segment of 24 cycles (doc/interface.rst, "Register map", configuration fields), so an update has always ended before the next segment of any source arrives.

A strip has at most seven unit columns, so slots 7 and 15 are never used and their eight words are free. Two of them could hold the ERR0 of all 14 used slots, seven to a word, but then every Wiener update would read and write a word that six other slots share, one more read and write on the port (9 of 24 cycles for the Wiener update alone), and the solver would need one more read per unit. A second macro would add an eighth memory, its hold room and its clock gate for 576 bits. The register file keeps the update and the solver's reads as in ``sru``, at the cost of 612 flip-flops outside the stall gates. It has 16 entries, like the slot configuration, so that the slot index needs no decode of its own, and its entries 7 and 15 are never written, as the slot configuration's are not. The file's entries sit behind one clock gate each, enabled by the Wiener update's word-2 write to that slot. The sum for the entry is formed in the cycle of the word-2 read and registered, so the slot select and the 36-bit add are off the path into the 16 entries. The solver sees ERR0 as a 36-bit lane beside each word that it reads.

The slot configuration gains SET1, written with the rest at a unit's first row.

Solver
~~~~~~

The solver fits candidate 1 after candidate 0 with the same microcode steps on candidate 1's five sums and SET1, then computes the Wiener error, candidate 1's error and candidate 0's error, and writes the record. Candidate 1's ``H00, H01, H11`` are in word 2 and its ``C0, C1`` in word 3, so the two ``C`` terms are kept in the solver's cache and every product reads a single word.

The solver keeps the word that it works on in a copy of its own from release 4.1 (design review, E8). The capture in front of the unit-sum macro is shared with the segment updates, and before the copy every update read took the solver's word from it, so the solver read the word again after each. The copy is loaded in the cycle after the capture receives the solver's word, sits behind four clock gates enabled by that load, and is freed only by the next unit's take. ``sru`` keeps its single capture, because one candidate's solve needs fewer words and stays within the budget.

Solve cycles, from the take of a unit to its record with the result stream free:

=================================================== ========= =========== ========= ===========
Case                                                Dual luma Dual chroma ``sru``   ``sru``
                                                                          luma      chroma
=================================================== ========= =========== ========= ===========
microcode steps                                     209       122         181       94
word reads (3 cycles each)                          16 (48)   16 (48)     13 (39)   13 (39)
waits on the divider and the products               65        76          48        59
total, no segment updates on the port               322       246         268       192
worst bound, segments 59 cycles or more apart       376       288         327       232
worst bound, segments 24 cycles or more apart       394       317         427       284
the same, release 4.0's unit without the copy       515       364         427       284
=================================================== ========= =========== ========= ===========

The first rows are fixed by the microcode and do not depend on the data. The bounds are counted by ``make solver-budget`` (scripts/solver_budget.py), not swept. The script reads the microcode table and the helper steps from ``sru_solver``, and steps a cycle model of the unit's port arbitration, the capture and the copy, the divider and the product interlocks, from the take to the record load. Segments of the Wiener source come at least 24 cycles apart, the least row segment after padding, and each candidate segment follows its Wiener segment by 12 cycles. The search covers every arrival pattern in two families: in lockstep, where the candidate segment follows at exactly 12 cycles, and with a pipeline stall between any two segments, where the two sources alternate at any spacing allowed. It starts from every port state that the 80 cycles before the take can leave, which covers every update still under way, because an update is over within 20 cycles of its segment. The longest path is replayed cycle by cycle before it is reported, and the check fails when a case exceeds 480 cycles. On release 4.0's unit it reports 512 cycles in lockstep and 515 with stalls for a luma unit of ``sru_dual``, where the earlier sweep had found 464. The cycle model of the port is written from the RTL of ``sru_unit``, not generated from it, so the bounds hold as far as the model does. The benches measure the same solve time at the ports (Verification), and their exact figures lie within these bounds.

Every case is within the budget of 480 cycles per unit. The solver keeps up with the pipeline while each column's units take no longer to solve than the column takes to run. A strip of ``W`` columns has at most ``(W + 32) / 64`` units a unit row, so at 64 columns or more each unit comes with at least 59 columns of every row, and a column of ``H`` rows runs ``H + 3`` row times. At 376 cycles a unit (327 in ``sru``), seven units a unit row hold from 4 rows up (3 in ``sru``), so a strip at least 64 columns wide with at least 4 rows (3 in ``sru``) never waits on its own units. The solver takes units in order, and the units of a unit row reach it together when the unit row ends. Short columns that follow a unit row of several units can therefore wait for a slot while the solver works through them, and back-to-back planes of a few rows wait after the first ones (design review, E3). Strips of 64 columns with many unit rows reuse a slot every second unit row, each unit row at least 32 rows long, so a slot is always free again when it is needed.

Pipeline and stall
~~~~~~~~~~~~~~~~~~

The window registers four broadcast copies (Wiener, box sums and one per candidate). The stall has eight region copies, one more for candidate 1, which drives candidate 1's gates and the enables of its memories. Candidate 1's broadcast copy and stall copy are placed in its band (Floorplan below).

Size and outline
~~~~~~~~~~~~~~~~

The first synthesis of the derivative (commit 4b5a7b0) gave 86,540 cells and 15,746 flip-flops in 22,080 um2, of which 9,983 um2 are the seven SRAMs. The plan's estimate had grown from about 81,000 cells (Memories) to 85,000 once the second candidate's memory wrappers, the register file, the fourth broadcast copy and the solver's growth were counted. It was 1.8% short, so the planned size is now about 86,500 cells. Candidate 1 takes 18,229 cells and 2,929 flip-flops with its memory wrappers, the unit sums 5,396 cells (1,949 flip-flops, 576 of them the ERR0 file) and the solver 6,038 (576 flip-flops). The netlist of the RTL freeze gave 86,037 cells and 15,782 flip-flops in 22,076 um2. Release 4.1's word copy adds 254 flip-flops and 685 cells to the unit sums (design review, E8). Synthesis then maps the derivative for area, because at the balanced goal it drew the untouched units anew and took 54.2% of the fixed core. For area it gives 86,206 cells and 16,036 flip-flops in 22,155 um2.

At 53% and 1.5:1 on the row, M4 track and reserved M7 grids, the first synthesis gives a core of 249.696 x 168.480 um (1.48:1) and a die of 254.016 x 172.800 um (43,894 um2), with the same 2.16 um margin as ``sru``. The derivative's RTL was frozen at commit fc96dbb, and the outline is fixed from then on. Its die area of 43,894 um2 is a goal of the derivative's sign-off configuration, which no later layout may exceed.

Floorplan
~~~~~~~~~

A fakeram_256x128 is 84 um tall and the core 168.48 um, so no x range may hold a macro against each edge: two stacked macros would leave 0.5 um, less than the hold rooms, and two full-height walls would leave the logic between them no room (design review, D1). Data still flows west to east, now in six bands:

- west: skid buffers along the west pins, the upscaler, and ``u_bnd_rows`` against the north edge, pins west;
- window: ``u_win_rows`` against the north edge, back to back with ``u_bnd_rows``, pins east into the window unit;
- candidate 0: ``u_sgr0_a`` (pins east) and ``u_sgr0_b`` (pins west) against the south edge, with candidate 0 between them;
- centre: window unit, box sums, Wiener statistics and the broadcast registers, between the two candidate bands;
- candidate 1: ``u_sgr1_a`` (pins east) and ``u_sgr1_b`` (pins west) against the north edge, with candidate 1 between them, over an x range with no macro on the south edge;
- east: ``u_unit_sums`` against the north edge, pins west, the unit sums, solver, result buffer and AXI registers along the east pins.

The broadcast then reaches both candidates over about one band, and candidate 1 lies against the broadcast and the unit sums that take its segment sums. Candidate 0 keeps ``sru``'s macro orientations and edge, but its band lies west of the centre, between the window-row memory and the window unit. The window unit's reads and write-backs of ``u_win_rows`` therefore cross candidate 0's band, about 50 um, and the placed timing of those paths is reported in runs/dual-1.rst. ``u_unit_sums`` sits at the east end of the east band, pins west, with the unit sums and solver logic between it and candidate 1's B memory. The band widths (40.0, 24.0, 48.7, 38.5, 49.9 and 48.6 um) follow the cells of each band's units. Pins keep ``sru``'s sides and order on the derivative's edges. Their places along each edge are the pin placer's, dealt out in that order, so a new netlist can move them: release 4.1's moved six pins of the south edge (doc/integration.rst, "Release 4.1"). From commit 0c6c409 the floorplan takes them from a table of release 4.0's abstract (flow/sru_dual/pins.txt), as ``sru``'s does from its own, and run pins-1 and release 4.2 gave release 4.0's abstract byte for byte (runs/release-4.2.rst). Grid, reserved M7 tracks, layers, hold rooms and decap follow ``sru``'s rules. The spare groups follow them on the derivative's own 8 x 8 tiles of 31.752 x 21.600 um, whose width is not a whole number of 1.728 um steps (147 steps over eight tiles), so each group is placed at its tile's centre on the free sites nearest it, as in ``sru``. Fourteen centres fall on an SRAM or its hold room and move to the nearest standard-cell area, and three of them land within half a tile height of another group and are left out, which leaves 61 groups (1,342 cells, 176.1 um2, 1.0% of the free area). Every point of the standard-cell area then lies within 28.7 um of a group (Manhattan distance), against 23.1 um in ``sru``, because the tiles are larger (runs/dual-1.rst).

Clock tree
~~~~~~~~~~

Releases 4.0 to 4.2 took the tree builder's own tree for ``clk``, with a skew bound of 25 ps and a slew aim of 70 ps. The builder spends latency wherever the data paths have slack. At 943 ps it built every level of ``sru_dual``'s tree from RVT cells, and its top levels changed shape between releases 4.1 and 4.2, whose layouts differ only in six south-edge pins away from ``clk``. At sign-off the flip-flops were clocked 322 ps after the pin at SS on average in release 4.1 and 385 ps in release 4.2. ``sru``, laid out at 833 ps, got SLVT and LVT cells from the same builder and is clocked in 204 ps (runs/clock-1.rst). From release 4.3 ``sru_dual`` builds a clock structure of its own from the floorplan (``flow/clock_trunk.tcl``), and ``sru`` keeps its released tree.

Budget. The ``clk`` pin lies on the south edge at x = 152.8 um, and the farthest flip-flops lie in the north-west corner of the core, 150.6 um west and 170.6 um north of it. The trunk runs north from the pin to the middle line between the north and south macros (y = 86.4 um), along that line to the centre of each band, and north or south to a tap at the centre of each half band's sinks. The farthest tap, in the north half of the west band, is 256 um of trunk from the pin. At SS an SLVT BUFx24 drives 80 to 125 um of trunk in 26 to 31 ps, with 2 to 7 ps in the wire, so four stages (root, stem, branch and band) cover that distance in about 130 ps. A half band is at most 50 x 84 um and holds 12 to 164 sinks in this netlist. From its tap (about 25 ps) two levels of the builder reach the gates and the ungated flip-flops' leaves (about 30 ps each). The gate, or the gate and its leaf buffer, take about 45 ps, and the leaf wire about 4 ps. The aim is therefore about 265 ps at SS from the pin to the mean flip-flop. The release's goal is at most 280 ps at sign-off. A longer tree would still time, since the result stream's 420 ps output budget leaves an output register about 450 ps of insertion, but every picosecond of tree takes 5% OCV from the paths that do not share it and adds to the core's balancing.

Structure. The clock tree stage builds the structure before the tree builder runs, and finds every object by query:

- Each stall-driven clock gate moves to the centre of its flip-flops, so that its leaf net stays short. The gates in front of the SRAMs stay by their macros, and the spare groups' gates, which are fixed, with their groups.
- Every sink left on ``clk`` (a gate, or a flip-flop that no gate serves) belongs to the north or south half of its band, and each half band gets a tap at the centre of its sinks, twelve in all.
- One buffer for each band on the middle line drives the band's two taps. Two branch buffers, each halfway between its outermost bands, drive the western and the eastern three bands. The stem sits on the middle line above the pin and the root just inside the core at the pin. Legalization moves each into the nearest free row, off the macros' edges and clear of the hold rooms, which lie on the macros' pin sides.
- A gate drives its flip-flops itself if an LVT gate of up to ICGx5 meets the slew aim of 70 ps at SS there, the smallest that does. Every other gate keeps ICGx2 and drives one RVT leaf buffer at the centre of its flip-flops, the smallest that meets the aim. ``axi_clk``'s gates are sized the same way.
- The tree builder then builds from each tap to its gates and ungated flip-flops, and from the ``axi_clk`` pin, with LVT buffers up to BUFx12f, clusters at most 40 um across, and the gates' own delay in its balance. It upsizes every gate that it reaches to a large SLVT gate, which would cost about 1.2 mW of clock power, so each gate goes back to the size chosen above.
- Taps that come out early, by distance or by a shallower tree, get LVT delay buffers in front until their flip-flops' mean is within half a buffer (about 10 ps) of the latest tap's.
- Last, any gate or buffer that drives flip-flops and misses a slew of 65 ps at SS takes the next size until it meets it, which keeps the clock pins under sign-off's 60 ps at TT.

The trunk and the taps are SLVT, 22 cells that every edge passes, which take about a fifth off each of their levels for a few microwatts of leakage at TT. They are marked dont_touch. The SRAM clock pins are hung on the tree afterwards as before (Clocks, resets and modes). Delay buffers at the root of ``axi_clk`` then bring the mean arrival at its crossing registers to that of ``clk``'s crossing registers at SS, and the crossing paths keep the 25 ps allowance between the two pins in their uncertainty.

In release 4.3 the flip-flops are clocked 268.9 ps after the pin at SS on average (231.9 to 312.0 ps) and 173.1 ps at FF, the clock network draws 7.95 mW of the 72.27 mW on the workload against 7.87 of 72.38 in release 4.2, and the skew is 80.1 ps against 42.2 (runs/clock-2.rst, runs/release-4.3.rst). The same structure with release 4.1's pin places gave 273.4 ps. The stage prints each tap's mean arrival and its delay buffers, and sign-off times the result: the mean arrival at the flip-flops, skew, slew at each corner, and setup and hold at every register and SRAM input. ``make clock-levels`` walks the sign-off run's tree level by level.

Layers and rule. Clock nets route on M4 to M7, as in ``sru``. The ten trunk nets, from the root to the taps, are the tree's longest wires (73 to 125 um of span). They take a rule of twice the width and twice the spacing on M4 to M6, which halves their resistance and the coupling of each edge to its neighbours. On M7 the rule keeps the layer's own width and spacing, so that a trunk wire fits on one free track and the reservation stays whole. Every free M7 track lies next to a reserved one, so the trunk's vertical M7 runs (the stem and the band buffers' runs to their taps) sit at minimum spacing from whatever bus the encoder core puts beside them. Keeping the clock nets on M4 to M6 was tried (run clock-2) and missed the clock slew limit at TT on 37 pins by up to 6.3 ps, so the integration notes give the runs' places instead (doc/integration.rst, "Derivative ``sru_dual``").

Gating share
~~~~~~~~~~~~

The gating check of ``sru``, with the same rule, gave 82.51% on the first netlist (12,992 of 15,746 flip-flops behind stall-driven gates) against the 80.8% that the plan expected (design review, D4). Candidate 1, its captures and broadcast copy are gated by the stall, and the ERR0 file (576 flip-flops), its sum register (36) and the solver's new registers (55) are not, as planned. On the freeze's netlist the check also finds the stall in the enables of five input-buffer gates (150 flip-flops) and reads 83.27%, and 82.32% without them. Release 4.1's word copy adds 252 flip-flops behind gates that the capture's load enables, not the stall, and its sign-off reads 80.96% (13,076 of 16,152). Release 4.3 reads 81.14% (13,106 of 16,152). Without the five input-buffer gates' 150 flip-flops its share is at most 80.21% (12,956 of 16,152), under a quarter of a point above the target. Which gates hold the 30 flip-flops that release 4.3 counts beyond release 4.2 on the same netlist was not traced.

Power and IR drop
~~~~~~~~~~~~~~~~~

Candidate 0's group drew 22.5 mW of ``sru``'s 55.0 mW at 833 ps, 10.8 mW of it in its two SRAMs with the 2.5 mW that sign-off adds to each. A second candidate should therefore add about 20 mW at 943 ps, which puts the derivative near 70 mW on the sustained workload. Its first sign-off run measured 72.93 mW and 1,806 nJ for the workload at TT, estimates on the SRAMs' typical-only views (runs/dual-1.rst). The grid keeps ``sru``'s widths and pitches over the larger outline: M7 straps of 0.032 um at 5.376 um per net (47 per net, against 41 in ``sru``), M5 and M6 straps about 5.4 um apart, and the M1 and M2 rails. With each of the seven SRAMs at 2.5 mW the static drop is 0.74% on VDD and 0.79% on VSS (5.2 and 5.5 mV) in that run, against 3% per rail. Release 4.1, with the solver's word copy and a new layout, measured 72.87 mW and 1,802 nJ, and 0.78% on VDD and 1.02% on VSS (5.5 and 7.1 mV), the worst VSS node at a clock-tree buffer (runs/release-4.1.rst). Release 4.2, the same netlist laid out again with release 4.0's pin places, measured 72.38 mW and 1,790 nJ, and 0.87% on VDD and 0.84% on VSS (6.1 and 5.9 mV), both worst nodes at clock-tree buffers (runs/release-4.2.rst). Release 4.3, the same netlist with the clock structure below (Clock tree), measured 72.27 mW and 1,787 nJ, and 0.94% on VDD and 0.92% on VSS (6.5 and 6.4 mV) (runs/release-4.3.rst).

Verification
~~~~~~~~~~~~

The locked bench in tb/ stays the bench of ``sru``. It draws SET1 at random and compares all 256 bits of each record, so the model takes the candidate count as an argument with a default of one, which gives ``sru``'s record: candidate-1 fields zero and ERRS1 equal to ERR0 (design review, D2). The derivative's bench in tb_dual/ uses the locked bench's package and stream sources unchanged, sets the model to two candidates and compares all 256 bits of every record and the ID. Its twelve runs cover what the locked bench's cover, and the ``sets`` run adds every parameter set on each candidate, one set on both, one candidate usable while the other is not and both unusable. The ``columns`` run adds strips of 64 columns with many unit rows, which reuse their slots at the sustained rate and must keep 1000 upscaled samples per 1000 cycles (design review, D3).

The sign-off mutation check on the derivative catches 27 or 28 of 30 mutants and 19 of 20 in control logic, by whether its analysis sets aside the solver's saturated quotient 511 with bit 2 inverted (507). No clamp that follows a quotient tells 507 from 511, because each clamp ends within 96 of zero and at most 224 is added to a quotient before its clamp, so that mutant changes no record. ``make mutant-proof-quotient`` proves it: the solver synthesized from the mutated RTL with every register kept is proved equal to a reference of the unchanged RTL by a sequential equivalence check from reset, with nothing undecided, for one and for two candidates (``CANDIDATES=1: Verdict: EQUIVALENT``, and the same for 2). Register-matched equivalence cannot serve there, because it leaves registers unpaired even for the unmutated solver against its own reference. A saturated quotient of 31 in its place ends NOT-EQUIVALENT for both counts. No stimulus at the ports catches the three other survivors either, so none got a test:

- the unit-sum capture's read flag stuck at 1 (mutant 12, which the sign-off rule sets aside) reloads the capture in cycles without a read, in which the gated macro gets no edge and keeps its output, and after a write, when nothing uses the capture before the next read. ``make mutant-proof-capture`` proves by k-induction at depth 6 that ``sru_unit`` with the memory wrapper and with its mutant agree at every port of the unit from reset, the solver's word in every cycle included (``successful proof by k-induction``, about 2.5 minutes; the induction closes at depth 3). The unit hands the solver the capture only in the cycle after the solver's word lands in it, and its own copy after that, so the word agrees whether it is held or not, and no step rests on reading ``sru_solver``. The macro model keeps its output without an edge, gives both copies the same free word after a read, and any word after another edge. It stands for the contents because the proof asserts that both copies make the same accesses. Both copies take the same inputs, ``scan_en`` is low, and every other input is free. A capture that loads at the read's own edge fails the proof at step 5, on the first word that a solver read hands over;
- row 2's case match for source 0 inverted in the window (mutant 18) gives row 2 the upscaled row for source 0 and the first stored row for source 6, and no centre row gives row 2 either source. ``make mutant-proof-window`` proves by k-induction at depth 10 that ``sru_window`` and its mutant agree at every port from reset (``successful proof by k-induction``, about 2 minutes; the induction closes at depth 2). Both copies take the same inputs. A column's samples come only after its start, H+3 rows of N columns with N at least 2, the configuration holds while the window is busy, ``scan_en`` is low, and every other input is free. The proof asserts that every register is equal in both copies and that, while a column is sent, the window's row, column and first and last stored rows follow from the sender's row and column. Row 2 taking the upscaled row for source 3 instead fails the proof at step 9, on the first centre row of a column of two-column rows;
- the upscaler's preload offer of lane 0 stuck at 1 (mutant 108 from release 4.1, 107 before) loads preload slot 0 early, and the preload step always writes the slot again before the row turn reads it. In the netlist it changes only the load enable of that slot, not its data. ``make mutant-proof-preload`` proves by k-induction at depth 3 that ``sru_upscale`` and its mutant agree at every output from reset (``successful proof by k-induction``, about 7 minutes). The two copies run side by side with the real stall decode of ``sru_stall`` and a column start only through the take. The configuration changes only at reset and at the take, ``scan_en`` is low, and every other input is free. The proof asserts that every other register is equal in both copies, with a dozen further invariants on preload slot 0, window word 0 and the preload counters. Leaving slot 3 of lane 0 never loaded makes the proof fail in its base case. Leaving slot 0 of lane 0 never loaded fails the ``edges`` run of both benches (runs/word0-1.rst).

Lane 0's window word 0 holds samples 0 to 2 of the window, and the taps reach it when the window offset is 2 or less. A row start sets the base to ``floor((p0-6)/3)``, where ``p0 = POSITION >> 14``, limited to -4 (the interface specification, section "Reconstruction words in a stall"), so its first offset is 3 to 5 for every start from -6 samples up, and a row start reads word 0 only from -7 down. Word 0 is also read after a restart that steps back, since RESTART_POSITION may lie up to 3 samples below column RESTART_COL-1, and both benches draw that restart (``edges`` columns 45 and 46 of ``sru``, 19 and 20 of ``sru_dual``). A copy of the RTL that never loads preload slot 0 of lane 0 fails both ``edges`` runs there (runs/word0-1.rst). AV1 places the first column of a strip at the plane's left edge at -1 sample plus a fraction (AV1 Bitstream and Decoding Process Specification, section 7.16, ``srcX``), and POSITION has no lower limit, so the limit of the first base to -4 and the clamp of a negative offset to 0, which acts only below -9, serve legal starts below -6 samples. The benches draw no row start below 0. Their left-edge strips start at POSITION 0 to 16383, one sample above AV1's, because the planes that they derive leave out the ``-(1 << 14)`` of ``srcX``. A scratch copy of both benches with that term, run on the RTL of commit 27b3dc8, passed all 24 runs with 396 left-edge columns at AV1's positions. The copy was not kept. No run of the benches or of the copy starts a row below -1 sample.

``make equiv-release`` proves ``sru``'s RTL equal to release 3.0's, unit by unit, and ``sru``'s netlist is byte-equal to release 3.0's, so its layout and abstract rebuild as released.
