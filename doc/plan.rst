Field mapper specification
==========================

The field mapper turns one wavelength's PAM4 symbol stream into the drive codes of a dual-drive
Mach-Zehnder modulator. It predistorts the symbols for chromatic dispersion with a complex FIR,
converts each complex sample to magnitude and phase, and splits it into two arm phases. The mean of
the two arm phases sets the optical phase, and half their difference sets the field amplitude,
because the field of a dual-drive modulator is proportional to
cos((phi_a - phi_b)/2) exp(j (phi_a + phi_b)/2).

The block is one flat ASAP7 macro, ``field_mapper``, clocked at 1.125 GHz (889 ps). A faster speed
grade, ``field_mapper_1g2``, is the same RTL, pins, outline and latency clocked at 1.2 GHz (833 ps).
It takes four symbols in every cycle and emits eight samples in every cycle, each as two 8-bit drive codes, which
is 9 GS/s at two samples per symbol. The chip carries four copies on one configuration ring.

The ports, the ring frame and the register map are in the interface description. The reference
model in ``model/`` follows this specification bit for bit, and the testbench compares the RTL with
it.

Sizes
-----

The design has one size parameter, the tap count ``TAPS`` (T below) in
``rtl/field_mapper_pkg.sv``. Every other size follows from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - At T = 24
   * - Lanes (samples a cycle)
     - 8
     - 8
   * - Symbol history kept beside the four new symbols
     - ceil((T - 1) / 2)
     - 12
   * - Tap sets in the 256-word tap SRAM
     - floor(256 / T)
     - 10
   * - Tap register bits (c and 3c, I and Q)
     - 52 T
     - 1,248

T is set between 24 and 40 from the first synthesis, to come nearest 50,000 cells. At T = 24 the
first synthesis gave 81,001 cells, and each further tap adds about 1,100. T is therefore 24, and
81,001 cells is the planned size.

Function
--------

Symbols and samples
~~~~~~~~~~~~~~~~~~~

Symbols are numbered a[0], a[1] and so on from the first beat accepted after a run starts. Beat n
carries a[4n + i] in ``sym_data[2i+1:2i]`` for i from 0 to 3, so symbol 0 of a beat is the earliest.
Every symbol is a PAM4 code with the Gray mapping below.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
   * - 00
     - -3
   * - 01
     - -1
   * - 11
     - +1
   * - 10
     - +3

Bit 1 is therefore the sign (1 for positive) and bit 0 low selects the outer level. Each symbol is
held for two samples, so the sample sequence is x[m] = level(a[floor(m/2)]). Symbols before a[0]
read as code 00 (level -3), because the history is cleared when a run starts.

Lane k of output beat n carries sample m = 8n + k, so lane 0 is the earliest sample of a beat.

Predistortion FIR
~~~~~~~~~~~~~~~~~

Tap j has a complex coefficient c[j] with 12-bit signed parts cI[j] and cQ[j]. Tap 0 weights the
newest sample. For each lane and part, the FIR forms the exact sum

    S[m] = sum over j from 0 to T - 1 of c[j] x[m - j]

which needs 19 bits signed for every T up to 40. The output is S / 4, rounded half to even and
saturated to 12 bits:

1. Take q = floor(S / 4) and r = S - 4q.
2. Add 1 to q when r is 3, or when r is 2 and q is odd.
3. Clamp q to the range -2048 to 2047.

The result is the lane's sample yI or yQ. A coefficient of 1024 (0.5 of full scale) on tap 0 alone
therefore maps the levels -3, -1, +1 and +3 to -768, -256, 256 and 768.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

The CORDIC turns (yI, yQ) into a magnitude M and a phase P. Angles are in turns, with 14
fractional bits, so one turn is 16384 and arithmetic on P is modulo 16384.

Quadrant fold. When yI is negative, the vector is turned by half a turn:
X0 = -4 yI, Y0 = -4 yQ and Z0 = 8192. Otherwise X0 = 4 yI, Y0 = 4 yQ and Z0 = 0. The factor of 4
gives two guard bits.

Iterations. For i from 0 to 11, with ``>>>`` an arithmetic shift (floor division by 2^i):

- when Y >= 0: X' = X + (Y >>> i), Y' = Y - (X >>> i), Z' = Z + A[i]
- when Y < 0: X' = X - (Y >>> i), Y' = Y + (X >>> i), Z' = Z - A[i]

The angle table is A[i] = round(16384 atan(2^-i) / (2 pi)):

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - A[i]
     - 2048
     - 1209
     - 639
     - 324
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5
     - 3
     - 1

After the twelfth iteration, M = X (never negative) and P = Z modulo 16384.

X and Y fit in 16 bits signed. X never decreases, and its largest value is
4 K sqrt(2) 2048 = 19,080, where K = 1.6468 is the CORDIC gain. The sum of the table, 4544, covers
the quarter turn (4096) that is left after the fold.

Widths and iteration count. The gain register allows up to 256 codes a turn, so one DAC code can be
as fine as 2^-8 turn. Phase and angle errors are held to about 1/16 of that. Twelve iterations leave
a residual angle of atan(2^-11) / (2 pi), which is 2^-13.6 turn. The 14-bit phase and the
rounded table add at most six units of 2^-14 turn, so the phase of every vector with ``|y|`` of 512
or more is within 2^-11.1 turn. Smaller vectors lose precision to the floored shifts (the phase of
(-1, 0) comes out as 7744). Their field error, the distance from y to the field that R and P
stand for, stays below 1.5 steps of y: 1.40 steps at (0, -1) with R included, and 1.17 steps from
the phase alone at (263, 166), whose phase comes out as 1478 against the exact 1468.2. The
magnitude error of the residual angle is below 2^-22 and does not count, and the floored shifts put
R within 16 of its exact value. Fewer iterations would exceed 1/16 of the finest code, and more
would add stages without a visible gain.

Normalization
~~~~~~~~~~~~~

The normalized magnitude R corrects the CORDIC gain and removes the guard bits, so that R = 16384
stands for ``|y|`` = 2048, the FIR's full scale:

    R = min(16383, floor(M x 4975 / 4096))

4975 / 4096 is 2 / K rounded to 12 fractional bits. R has 14 bits. Its top 6 bits are the segment
s = floor(R / 256) and its low 8 bits the fraction f = R mod 256.

Arccos
~~~~~~

Each lane has its own copy of a 64-entry table in its arccos SRAM. Entry s is a 28-bit word with an
unsigned offset O in bits 13 to 0 and a signed slope L in bits 27 to 14. The angle is

    theta = O + floor(L x f / 256)

in units of 2^-14 turn, as a 16-bit signed value. The table is written from the ring, and the
reference table is O[s] = round(16384 acos(s / 64) / (2 pi)) and L[s] = O[s+1] - O[s], with
O[64] = 0. It gives theta = 4096 (a quarter turn) at R = 0 and falls to 1 at R = 16383, the largest R.

Phase unwrap and turn count
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's phase is placed on the branch nearest its predecessor's, so that the drives stay
continuous across lanes and beats. The predecessor of lane 0 is lane 7 of the previous valid beat,
and at the start of a run it is a phase of 0.

For the phases P0 to P7 of a beat and the previous phase Pprev:

1. Form Dk = Pk - P(k-1), with P(-1) = Pprev, as a plain difference between -16383 and 16383.
2. Take the carry ck = +1 when Dk < -8192, ck = -1 when Dk > 8192, and ck = 0 otherwise. A
   difference of exactly half a turn gives no carry, so two phases half a turn apart alternate
   without turning.
3. Form the prefix sums Ek = c0 + ... + ck.
4. Give lane k the turn nk = N + Ek and the unwrapped phase Uk = 16384 nk + Pk.
5. Form the next count N + E7. Subtract 4 when it is 2 or more, and add 4 when it is -3 or less.
6. Keep P7 as the next Pprev.

N is the turn count. It starts at 0 when a run starts and stays between -2 and 1. A bubble changes
neither N nor Pprev.

Two neighbouring carries can't both be +1, since ck = +1 needs P(k-1) above a half turn and Pk below
it. The carries of a beat therefore sum to at most 4 turns either way, nk stays between -6 and 5,
and Uk between -6 and 6 turns.

Fold threshold. The drive range is the arm-phase window that gain and bias map to codes. With the
default gain (20 codes a turn) and bias (128 codes) it is -6.4 to 6.35 turns, and the design
keeps every arm phase within -6.25 to 6.25 turns. An arm phase is Uk plus or minus an angle of up to
a quarter turn, so nk must stay between -6 and 5, which holds while N stays between -2 and 1. The
next count N + E7 lies between -6 and 5. A fold of 4 turns is the only whole number of turns that
returns every such count to the range -2 to 1, and 4 is also the largest beat carry, so the fold
threshold is 2 turns above and 3 turns below. A fold moves both arms by exactly 4 turns, which
leaves the optical field unchanged.

Arm phases, gain, bias and DAC codes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Arm A takes Ak = Uk + theta and arm B takes Bk = Uk - theta, both exact and within 18 bits signed
(units of 2^-14 turn). Each arm has a 12-bit unsigned gain G (codes a turn, 4 fractional bits) and a
16-bit signed bias B (codes, 6 fractional bits). The code of arm A is

1. acc = Ak GA + 4096 BA, exact, in units of 2^-18 code
2. code = floor((acc + 131072) / 262144), which rounds half up
3. clamp the code to 0 to 255

and arm B is formed the same way with Bk, GB and BB.

Output
~~~~~~

``dac_data[16k+7:16k]`` carries lane k's arm A code and ``dac_data[16k+15:16k+8]`` its arm B code.

Pipeline
--------

The datapath is one pipeline of 14 register stages, P0 to P13, with a valid bit in every stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit
     - Registered at the end of the stage
   * - P0
     - symbol input
     - the symbol history, when a beat enters from the skid buffer or the link
   * - P1
     - FIR
     - each lane's terms, compressed to a few carry-save rows
   * - P2
     - FIR
     - yI and yQ of each lane, rounded and saturated
   * - P3 to P8
     - CORDIC
     - X, Y and Z after 2, 4, 6, 8, 10 and 12 iterations (the fold goes with the first two)
   * - P9
     - normalization, unwrap
     - R's fraction and segment (the segment is also the SRAM address), the carries and prefix sums
   * - P10
     - arccos read, turn count
     - the SRAM word (offset and slope), the lane turns nk, the count N and Pprev
   * - P11
     - interpolation
     - theta and Uk
   * - P12
     - arm phases
     - Ak GA and Bk GB
   * - P13
     - DAC codes
     - the output register on ``dac_data`` and ``dac_valid``

The latency is 13 cycles. With no stall and an empty skid buffer, the codes of the beat that
transfers at edge e are on ``dac_data``, with ``dac_valid`` high, from edge e + 13.

The arccos SRAM registers its address at the end of P9 and its word reaches the P10 register after
the SRAM's clock-to-output. Interpolation takes P11 of its own, because the SRAM's 240 ps of
derated clock-to-output and the multiply and add do not fit one period at SS.

Stall
~~~~~

``dac_stall`` comes registered from the gearbox and is used without a register. At an edge where it
is high, every pipeline register, the symbol history, Pprev and N hold their values. The stall
therefore drives the enable of every pipeline clock gate, which makes it the most important timing
path in the block.

The stall reaches about 540 clock-gate copies (each gate is split into copies of at most 24
registers) and the eight arccos address selects. Its buffer tree is left to the timing repair of
the placement stage, which meets the stall's budget with margin on every pass so far, so no tree is
built by script. The README's targets table gives the stall slack of the latest pass.

A fakeram read register can't hold, so each arccos SRAM reads again at a stalled edge. Its read
enable follows the valid bit of the beat that it serves, and its address comes from a 6-bit copy of
the segment held in P10, so the SRAM reads the held beat's word once more. The tap loader ignores
the stall.

Bubbles
~~~~~~~

A cycle in which the skid buffer and the link offer no beat sends a bubble down the pipeline with
valid low. A bubble does not advance the symbol history, Pprev or N, and it leaves ``dac_data`` as
it was. With a beat offered in every cycle and no stall, ``dac_valid`` is high in every cycle.

Skid buffer
~~~~~~~~~~~

``sym_ready`` is a register. Its next value is high when the design is running and the skid buffer
would hold at most one beat after the edge if the pipeline did not advance. Because that
condition does not depend on ``dac_stall``, the buffer needs two entries. A beat that transfers at an
edge where the pipeline advances and the buffer is empty goes straight into the history. The
buffer never delays a beat when it is empty, so the link runs at full rate with no stall.

Full-adder build by grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The FIR group and final trees, the arccos interpolation and the arm products are carry-save trees of
full adders. Each full adder is either the kit's ``FAx1`` cell (0.204 um2) or logic that synthesis maps
to gates (about 0.48 um2). At SS the cell takes 60 to 150 ps a level, because it forms its sum from its
own inverted carry and its outputs are weak, against 45 to 60 ps for gates; the cell costs most where
its output drives a register or a long wire. Both grades must start within 53% utilization, within a
point, in the same outline, which leaves room for gates in only a few levels.

The grade's package, ``field_mapper_grade_pkg``, sets for each tree kind a mask of the levels that
are built from gates (bit l - 1 for level l). It is the only source file that differs between the
grades: ``rtl/field_mapper_grade_base.sv`` for 1.125 GHz, listed in ``design.json``, and
``rtl/field_mapper_grade_1g2.sv`` for 1.2 GHz, listed in ``design_1g2.json``. The function is the
same bit for bit in either build.

.. list-table::
   :header-rows: 1

   * - Tree
     - 1.125 GHz
     - 1.2 GHz
     - Reason
   * - FIR group trees (P1)
     - cell
     - gates
     - the 1.2 GHz grade keeps release 1.1's build until an attempt meets 833 ps within 54%
   * - FIR final trees (P2)
     - cell
     - gates
     -
   * - arccos interpolation
     - cell
     - gates
     -
   * - arm products
     - cell
     - gates
     -

The 1.125 GHz grade met its period with the cell in every tree at release 1.0 and again at placement
for release 1.2 (+13.1 ps at 889 ps, 53.46%). At 833 ps the cell misses: the last level of the FIR group
trees, which drives the P1 registers, takes 134 to 153 ps as a cell and its slow slew doubles the
register's setup time, and the arm products' levels take 60 to 90 ps each. The package can also build a
level from gates only from a given column up (the products' ``PRODUCT_GATE_FIRST_BIT``) and can
instantiate the cell's SLVT flavour, which has the same area. The attempts with these choices and their
results are in the area recovery run record.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Count
     - Content
   * - ``u_taps.u_sram``
     - ``fakeram7_256x32``
     - 1
     - floor(256 / T) tap sets of T words
   * - ``g_lane[k].u_arccos.u_sram``
     - ``fakeram7_64x28``
     - 8
     - 64 arccos segments, one copy a lane

Both macros are on ``clk`` and sit behind the wrappers ``sram_256x32`` and ``sram_64x28``. Their
simulation models in ``sim/`` read on a write cycle too, write the data (the kit's model of this
family ORs it into the word), and make ``rd_out`` unknown after an edge with ``ce_in`` low.

Tap word j of set s is word s T + j, with cI[j] in bits 11 to 0 and cQ[j] in bits 23 to 12. Bits 31
to 24 are stored and read back but not used.

Tap load. When a run starts, with the pipeline empty, the loader reads the selected set, one word a
cycle for T cycles, forms 3c for I and Q with one shared pair of adders, and writes c and 3c into
the tap registers. It then clears the symbol history, Pprev and N, and lets ``sym_ready`` rise. The
stall does not touch the loader.

Ring access. Writes from the ring to an arccos segment go to all eight copies, and a read names the
lane. The datapath reads every arccos SRAM in every cycle, and the loader uses the tap SRAM when a
run starts, so the ring reaches either memory only in standby with the pipeline drained. Any other
memory access returns the busy status and changes nothing.

The standby checks read a register of the pipeline's emptiness, which also counts a beat that
transferred in the cycle before as present. The valid bits of every lane therefore end at that
register and at the ``STATUS`` read multiplexer, and the memory select starts at the configuration
registers. Since a ring access never meets a datapath or loader
read, each SRAM's address takes the ring's address whenever the datapath or the loader does not
read, and the memory select drives only the enables.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Registers
   * - ``clk``
     - 0.889 ns (1.2 GHz grade 0.833 ns)
     - 10 ns
     - datapath, SRAMs, configuration registers, clk side of the crossing
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - ring node and ring side of the crossing

The two clocks are asynchronous. Both run whenever either reset is applied. Setup is judged at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation, 27 ps of setup uncertainty and
10 ps of hold uncertainty. Both grades are judged at the same corners, derates and uncertainties. The SRAMs have only a typical view, so their delays are derated by 10%,
and every figure that depends on them is an estimate.

Clock gates. Every pipeline register group sits behind an ICG cell whose enable is the advance
signal (``dac_stall`` low, or the domain in reset), combined with the stage's valid bit for data
registers. The test enable of every gate is ``scan_mode``.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low
and asynchronous at the pins, and each passes through a three-stage synchronizer in its own domain.
Flip-flops reset synchronously, because the kit has no scan flip-flop with an asynchronous reset.
The synchronized reset also opens every pipeline clock gate, so a reset clears the pipeline even
while the gearbox holds ``dac_stall`` high.

A reset pin is sampled by the first synchronizer stage. The edges here are rising edges of the
domain's clock counted from the pin's change, and each comes one edge later when the change is
close to an edge. After the pin falls, the registers that offer or accept a transfer at a port
(``sym_ready``, ``dac_valid`` and ``ring_out_valid``) are low from the third edge, and every other
register with a reset value is cleared at the fourth. After the pin rises, the domain runs normally
from the fourth edge, and the port registers can rise from the fifth. A port therefore never
accepts or offers a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it alone does
   * - ``rst_n``
     - 3 ``ring_clk`` periods (30 ns)
     - Discards every beat in the skid buffer and the pipeline and returns the registers to their
       reset values, so the block is in standby. ``dac_valid`` and ``sym_ready`` are low throughout.
       SRAM contents and the tap registers are kept. A ring frame in service returns with the reset
       status, or with its normal status if the access was already complete. Ring frames passing
       through are not affected.
   * - ``ring_rst_n``
     - 3 ``ring_clk`` periods (30 ns)
     - Returns the ring node to its start. A frame that the node holds, and bytes in flight through
       it, are lost. An access that the ``clk`` side has started completes, and its handshake is
       cleared. The datapath and the registers are not affected.

The minimum length of ``rst_n`` lets the ring side see the ``clk`` domain's reset through its
two-flop synchronizer. After either reset ends, the node accepts a frame only once it has seen
``ring_in_valid`` low, so the tail of a frame that was passing through is discarded.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 889 ps (1.2 GHz grade 833 ps), ``ring_clk`` at 10 ns
   * - ``shift``
     - 1
     - 1
     - both at 10 ns

Scan is full. Eight chains run on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on
``ring_clk`` (``scan_in[8]`` to ``scan_out[8]``), so no chain mixes clocks. The scan ports are
declared in the RTL with the outputs tied low, and the flow swaps every flip-flop for an SDFH cell
and stitches the chains by location. No chain ends on a synchronizer's first stage.

Clock-domain crossings
----------------------

A ring access to the ``clk`` domain is a four-phase handshake.

1. The ring side holds the command, address and write data in registers that no reset clears, and
   raises a request level. It raises the request only when it sees the acknowledge low.
2. A two-flop synchronizer carries the request into ``clk``. The ``clk`` side serves a request only
   after it has seen the request low since its own reset and since the last ring reset.
3. The ``clk`` side performs the access, loads the read data and status into registers that no reset
   clears and that load only when a request is served, and raises the acknowledge.
4. The ring side sees the acknowledge through its own two-flop synchronizer, copies the read data and
   status, and lowers the request. The ``clk`` side lowers the acknowledge when it sees the request
   low.

Each domain's reset is synchronized into the other domain. While the ring side sees the ``clk``
domain in reset it withdraws its request and returns the frame with the reset status. While the
``clk`` side sees the ring domain in reset it clears its handshake state.

The SDC bounds each crossing with ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
``set_false_path -hold``. The read data and status are stable for at least two ``ring_clk`` periods
before the ring side copies them.

Floorplan
---------

The outline is a 3:2 rectangle with the long side north, sized at the floorplan for 53%
utilization of the scan-swapped standard cells and the nine macros. It was fixed at RTL freeze: the
die is 191.16 um wide and 127.44 um high (24,361.4 um2), and the core, inset by 2.16 um on every
side, is 186.84 by 123.12 um (23,003.7 um2).

The coefficient broadcast decides the FIR's shape. Every tap-register bit must reach a term in all
eight lanes. The FIR is therefore an array of tap columns and lane rows in the south 55% of the
core. Tap j's register bits sit in the middle of column j, between lane rows 3 and 4, and their nets
run vertically (M3, M5 and M7) through that column only. The symbol history runs along the array's
diagonals, since lane k + 2 at tap j + 2 uses the same symbol as lane k at tap j.

The north 45% holds eight lane columns, lane 0 at the west. A column holds the lane's CORDIC,
normalization, arccos SRAM and interpolation, its arm stages and its output registers under its 16
DAC pins. The lane columns are 21.4 um wide, after a 6.4 um strip for the ring node at the west and
a 9.1 um channel for the turn count between lanes 3 and 4. The arccos SRAMs stand in two staggered
rows, even lanes in the lower one, and each pair of lanes shares a span of two columns (42.8 um).
The even lane's SRAM is mirrored (MY) at the west of the span and the odd lane's is unmirrored at
the east, so both pin edges face the middle of the span. The turn-count loop
sits between lanes 3 and 4. The tap SRAM stands at the east edge of the FIR array, unmirrored, with
its pins facing west toward the loader. The ring node and the configuration registers sit at the
west edge beside their pins. Macros keep orientation R0 or MY, sit on the placement grid with a
1 um keep-out, and the rows beside them are at least 14 um long or blocked.

``clk`` enters at the southwest corner. A trunk of large buffers, placed by script, takes it to the
centre of the core, and the tree below is balanced over every register, clock gate and SRAM clock
pin. The clock gates form the last level above the registers. The targets are an insertion delay of
at most 350 ps and a skew of at most 80 ps at every corner.

As built, the root, the trunk buffer, two branch buffers (one for the FIR band, one for the lane
band) and eight tap buffers are ``BUFx24`` SLVT cells placed at the centres of the sinks that they
serve. Each clock gate is split into copies of at most 24 registers placed among them, and each
ungated group and each SRAM gets a leaf buffer in the place of a gate, so every register sits at the
same depth. The tree builder only joins each tap to its gates and leaf buffers, and a group that
arrives early then gets a short chain of ``BUFx2`` cells ahead of its gate or leaf buffer, to meet
the latest group. The clock routes on M4 to M7. The trunk's nets have a rule of three times the
minimum width and twice the minimum spacing, since the deck forbids a width of twice the minimum.
``ring_clk`` has a small tree of its own.

Insertion delay and skew are measured at the register and SRAM clock pins, the tree's sinks. A
clock gate's own clock pin is a node of the tree one level above its registers, and arrives earlier
by the gate's delay. Its timing is the clock gating check, which sign-off makes with the other
paths, so it is reported beside the skew and not held to the skew limit.

The power grid uses M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9 mesh whose M9
straps are the block's supply pins. M6 and M8 both run horizontally, so vertical M7 straps join
them: a pair of 0.544 um straps every 10.8 um, about a tenth of the M7 tracks. The M8 and M9 straps
are 1.6 um wide at a pitch of 10.8 um, since those layers carry no signals. M5 straps cross every
SRAM's M4 supply pins. Over each arccos SRAM, which draws its current through eight thin M4 pins a
net, the M5 and M6 straps stand at 1.08 um. Signals route on M1 to M7.

The first grid joined the M8 straps to the M5 straps through via stacks, with no M7 straps. Its
drop at the arccos SRAMs was 4.4% of VDD and 4.6% of VSS on the second full pass, and the stacks'
M6 landings, as tall as the M8 straps, broke the deck's 640 nm limit for M6 (M6.W.2). Rebuilt on
the same routed database, the grids compare as follows (the power of that pass's sign-off run, with
the SRAMs' typical-only views, so estimates):

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst drop, VDD
     - Worst drop, VSS
   * - M5 to M8 stacks, M8 and M9 at 21.6 um
     - 4.35%
     - 4.62%
   * - the same stacks with two rows of cuts
     - 5.65%
     - 6.04%
   * - M7 straps in place of the stacks
     - 3.11%
     - 3.23%
   * - M7 straps, M8 and M9 at 10.8 um
     - 2.63%
     - 2.67%
   * - and the arccos SRAM grid
     - 1.62%
     - 1.51%

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS, 1.125 GHz
     - Budget at SS, 1.2 GHz
   * - ``dac_stall`` to the clock-gate enables
     - 889 - 311 - 27 ps, less the gate's setup, its earlier clock arrival and OCV, about 420 ps
     - 833 - 291 - 27 ps, less the same, about 385 ps
   * - ``sym_*`` inputs to their registers
     - 889 - 445 - 27 ps, about 410 ps
     - 833 - 417 - 27 ps, about 390 ps
   * - output registers to ``dac_*`` pins
     - 889 - 355 - 27 ps, less clock-to-output, about 450 ps
     - 833 - 333 - 27 ps, less clock-to-output, about 420 ps
   * - tap registers through the broadcast to the P1 registers
     - one period, with the broadcast no longer than half the FIR array's height
     - the same
   * - turn-count loop
     - one period, about 6 bits of add, compare and select
     - the same
   * - ring crossing
     - one ``clk`` period, by ``set_max_delay``
     - the same

The 1.2 GHz grade keeps each port budget at the base grade's share of the period (half for the
symbol link, 35% for ``dac_stall`` and 40% for the DAC bus), so the framer and the gearbox see the
same proportions at either grade. The grade's limits file is the one source of the period and the
budgets, and the constraints of both grades read them from it.

Static IR drop is at most 3% of each rail (21 mV at 0.7 V), with each ``fakeram7_64x28`` at 1.0 mW
and the ``fakeram7_256x32`` at 1.5 mW. SLVT cells are at most 32% of all cells, and LVT is
unrestricted.
