Quartzite-SGM specification
===========================

Quartzite-SGM is the semi-global disparity aggregator of a stereo event
vision processor, which carries two of them, one for each sensor pair. It
takes coincidences from the matcher, builds a cost volume for each region
of 32 by 8 pixels, aggregates the costs along four paths, picks the
disparity of every pixel with a left-right check, and streams the results
out. It is one flat block on ASAP7 with 14 SRAM macros. The base revision
is signed off at 960 MHz at the slow corner (SS, 0.63 V, 100 C), and
timing ECOs raise it to 1.0 GHz and to 1.1 GHz. A functional ECO of the
base, the check-tolerance revision, makes the tolerance of the left-right
check a register field and runs at 960 MHz.

The pins, beat layouts, register map and reset behaviour are given in the
interface description. This page gives the function, the units and their
timing, the floorplan and the clocking.

Function
--------

Sizes
~~~~~

``DISPARITIES`` (D) is a parameter of the top, 32 or 24. This revision is
built at 24, which placed 51,249 cells, against 56,342 at 32 (runs
place-d24 and place-d32), and so comes nearest the planned 50,000. Every macro keeps its size at 24. Costs
are 4 bits, path costs 6 bits and the sum of the four paths 8 bits. The penalties P1
and P2 are 5-bit register fields.

Cost volume
~~~~~~~~~~~

Each open region owns a slot, a volume C(x, y, d) for columns x = 0 to 31,
rows y = 0 to 7 and disparities d = 0 to D-1. A slot starts with every
cost at 15. Each present pair (d, code) of an event beat for pixel (x, y)
with d < D sets

    C(x, y, d) = min(C(x, y, d), table[code])

where table is the 16-entry cost table of the register map. Pairs with
d >= D are ignored.

Aggregation
~~~~~~~~~~~

Four paths run over the region: left to right (r = (-1, 0)), and three
from the row above, top-left (r = (-1, -1)), top (r = (0, -1)) and
top-right (r = (+1, -1)). For a pixel p whose predecessor p + r lies
inside the region,

    L(p, d) = C(p, d) + min(L(q, d), L(q, d-1) + P1, L(q, d+1) + P1,
    M(q) + P2) - M(q)

where q = p + r and M(q) is the minimum of L(q, d) over all d. The terms
L(q, d-1) at d = 0 and L(q, d+1) at d = D-1 are left out. Where q lies
outside the region (column 0 for the left-to-right and top-left paths,
row 0 for all downward paths, column 31 for the top-right path),
L(p, d) = C(p, d). A path cost never exceeds 15 + 31 = 46, so 6 bits hold
it without saturation. The candidates before the minimum reach 46 + 31 =
77 and are 7 bits wide.

Winner and check
~~~~~~~~~~~~~~~~

The sum S(p, d) is the sum of the four path costs, at most 184. The left
winner of pixel p is the d with the smallest S(p, d), the lowest d on a
tie, and its cost is that S.

The right view is checked along diagonals. For a right pixel xr of a row,
the diagonal holds the points (xr + d', d') for d' = 0 to D-1. The right
winner of xr is the d' with the smallest S(xr + d', d'), the lowest d' on
a tie. The diagonal stays inside the region only for 0 <= xr <= 32 - D.

A pixel at column x with left winner d has xr = x - d. It is checked when
0 <= xr <= 32 - D, and otherwise flagged unchecked, because its diagonal
leaves the region. A checked pixel is consistent when its left winner and
the right winner of xr differ by at most the tolerance T. T is 1 in the
base, 1.0 GHz and 1.1 GHz revisions. The check-tolerance revision takes T
from ``CHECK`` [1:0], which resets to 1, and T = 0 demands equal winners.
An unchecked pixel is never consistent, at any T. At D = 32 only xr = 0 is
checked, and at D = 24 the right pixels 0 to 8.

The Python model in ``model/sgm_model.py`` is the reference for all of
the above, bit for bit.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Job
   * - ``sgm_fill``
     - Skid buffer on ``cin_*``, region lookup, cost table (eight lookups a
       beat), read-modify-write min-merge of one pixel word, one beat every
       two cycles
   * - ``sgm_region``
     - Slot table (five slots), open and close, error counters, row-round
       scheduling and output credit
   * - ``sgm_volume``
     - Five slot wrappers, clear after reset, the array's read and clear
       write, the read mux to the array
   * - ``sgm_path_lr``
     - Left-to-right recursion over D lanes in a four-stage loop
   * - ``sgm_path_down``
     - One downward path (top-left, top or top-right by parameter) with
       its three row-buffer SRAMs, three instances
   * - ``sgm_wta``
     - Four-path sum, argmin, right-view diagonal minima, consistency
       check, double row buffer
   * - ``sgm_out``
     - Result beat staging and skid buffer on ``res_*``
   * - ``sgm_regs``
     - Register port, four-phase crossing to the core, configuration and
       status registers in the core domain
   * - ``sgm_sram_volume``, ``sgm_sram_row``
     - Wrappers of ``fakeram_256x128`` and ``fakeregfile_128x64``
   * - ``sgm_clock_gate``, ``sgm_sync``, ``sgm_reset_sync``
     - Wrappers of the ICG cell, two-flop synchronizers, reset
       synchronizers

Interleave and row rounds
~~~~~~~~~~~~~~~~~~~~~~~~~

The array takes one pixel a cycle from four lanes in turn. Lane k holds one
aggregating region. A row round is 128 consecutive cycles. Cycle i of a
round carries column i / 4 of lane i mod 4, so each lane advances one
pixel every four cycles and all four lanes are at the same column. A
region takes eight row rounds, one for each row, 1024 cycles.

Rounds are issued back to back while any lane has a region. A lane that
has none carries bubbles. Issue pauses only between rounds, so nothing
inside the array ever stalls, and a row round is always complete. Regions
start only at a round boundary.

The left-to-right loop has exactly four cycles for each pixel. The next
pixel of a lane needs all D path costs of the previous one and their
minimum. The loop is four pipeline stages (candidate minimum, add the cost,
subtract the minimum, D-way minimum), and no stage may be added.

Row buffers
~~~~~~~~~~~

Each downward path keeps the previous row of each lane in three
``fakeregfile_128x64`` SRAMs, together 128 entries of 192 bits. Entry
32k + x holds the D path costs of lane k, column x, at 6 bits a lane. Pixel
x reads entry x-1 (top-left), x (top) or x+1 (top-right) of its own lane
and writes entry x later. The top-left path does not read at x = 0, nor
the top-right path at x = 31, since those entries belong to another lane,
and the first row reads nothing.

The write of a pixel must trail its read by more than 4 and less than 124
cycles. Then the top-left read of x-1 still sees the row above, and the
next row sees the new one. The window holds because rounds are never cut.
The write trails the read by the same number of cycles in every path, so
no cycle reads and writes one entry.

Volume slots
~~~~~~~~~~~~

A slot is one ``fakeram_256x128``. Word 32y + x holds pixel (x, y), lane d
at bits [4d+3:4d]. Fill reads a word, merges up to eight lane costs by
minimum and writes it back, one beat every two cycles. The SRAM's inputs
and outputs are registered, so a write lands after the next beat's read.
Beats leave the input register at least two cycles apart and never three
cycles after the previous beat, whose write would then meet their read on
the one port. ``cin_ready`` rises in the cycle before a kept beat leaves,
so a beat offered as soon as it allows still follows the previous beat by
two cycles.
A beat whose slot and pixel match the previous beat's therefore merges
into the previous merged word instead of the word just read.

The array reads each word of an aggregating slot once, in its lane's
cycle, and writes 15 to every lane of it two cycles later, so a slot is
clean when its region ends. After the core reset all five slots are
cleared together in 256 cycles before ``cin_ready`` rises.

Slot life
~~~~~~~~~

A slot is free, filling, queued or aggregating.

* An open takes the lowest free slot, which becomes filling. While none is
  free, the open stalls the input, unless all five slots are filling. Then
  it is rejected and counted, since that stall could never end. An open
  that stalls is itself taken, and the beat after it waits.
* An open for a region that already has a queued or aggregating slot
  stalls the input until that slot is free, and then opens a new pass. An
  open for a region that is filling is dropped and counted as repeated.
* A close turns the filling slot of its region into queued as it is taken,
  so later events of the region are dropped. The slot joins the order of
  queued slots once every earlier event of the region has been written. A
  close for a region that is not filling is dropped and counted.
* At each round boundary every lane without a region takes the oldest
  queued slot, in lane order, and the slot becomes aggregating. The region
  samples P1 and P2 then.
* A slot is freed by its last clear write. The region's coordinates and
  penalties travel down the array with its pixels, so no slot waits for
  its results to leave.

Throughput
~~~~~~~~~~

The block sustains one region every 256 cycles, since four lanes each
finish a region every 1024 cycles. Five slots cover the 1024 cycles of
aggregation and about 250 cycles of fill with no spare. A region therefore
keeps the rate only when the matcher sends it with at most 112 event beats
between its open and its close, and sends the next open as soon as
``cin_ready`` allows.

``cycles_per_region`` is measured as the spacing of end-of-region beats in
the steady state: the cycles from the fifth end-of-region beat to the last
one, divided by the number of regions after the fifth. The first four
regions are left out because they start into an empty array. The four
lanes drain in a fixed order a few cycles apart, so the workload sends
4n + 5 regions and both beats of the measurement come from one lane.

Output queue
~~~~~~~~~~~~

No result can leave before its row's check, which needs column 31. The
winner-take-all unit therefore keeps two row buffers of 128 pixels. One
fills from the array while the other drains to ``sgm_out``. A row round is
issued only when the round before the previous one has left the drain
buffer. Back-pressure on ``res_ready`` thus stalls issue only between
rounds and can never deadlock the array. Rows of a region leave in order.

Unit interfaces
---------------

All units run on ``core_clk`` except the reg side of ``sgm_regs``. The core
domain has two synchronous resets, both active high: ``port_reset`` for
the flip-flops that drive ``cin_ready`` and ``res_valid``, and
``logic_reset`` for the rest, one cycle later.

Pixel bus
~~~~~~~~~

``sgm_volume`` drives the pixel bus into the four paths and
``sgm_wta``. All fields are registered and belong to the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Meaning
   * - ``pixel_round``
     - This cycle belongs to an issued row round. High for 128 cycles in a
       row for each round.
   * - ``pixel_valid``
     - The lane of this cycle holds a region. Never high without
       ``pixel_round``.
   * - ``pixel_lane[1:0]``
     - Lane k, the cycle number in the round mod 4
   * - ``pixel_column[4:0]``
     - Column x
   * - ``pixel_row[2:0]``
     - Row y of the lane's region
   * - ``pixel_region[11:0]``
     - Region row and column, {y[9:3], x[9:5]}
   * - ``pixel_p1[4:0]``, ``pixel_p2[4:0]``
     - The region's penalties
   * - ``pixel_cost[4D-1:0]``
     - C(x, y, d) of the lane's region, lane d at [4d+3:4d]

Path outputs
~~~~~~~~~~~~

Each path module takes the pixel bus and gives ``path_cost[6D-1:0]`` (lane
d at [6d+5:6d]) exactly ``PATH_LATENCY`` cycles after the pixel. All four
paths have the same latency, which ``sgm_wta`` matches on the pixel bus
fields that it needs.

Round credit
~~~~~~~~~~~~

``sgm_wta`` pulses ``round_drained`` for one cycle when the last pixel of a
row round has left its drain buffer. ``sgm_region`` counts rounds issued and
drained, and starts a round only while fewer than two are outstanding.

Resets and clocks
-----------------

Clocks
~~~~~~

``core_clk`` runs at 960 MHz (1041.6 ps) in the base revision, at 1.0 GHz
after the first timing ECO and at 1.1 GHz (909.1 ps) after the second.
``reg_clk`` runs at 100 MHz and is asynchronous to it. In scan shift both
run at 100 MHz. Setup uncertainty is 3% of the base period, 31.25 ps, in
every revision, which is more than 3% of the shorter periods; hold
uncertainty is 8 ps.

Clock gates, each an ``ICGx*`` cell behind ``sgm_clock_gate``, stop the
clocks of idle units. Each gate's enable is ORed with its domain's
``logic_reset``, because a synchronous reset could otherwise never reach
the flip-flops behind a closed gate. ``scan_en`` drives the test enable of
every gate. The low-power revision adds gates on the SRAM clocks and on
idle flip-flop banks, listed with their enables in section Low-power
revision.

The array clock drives the four paths and the nine row buffers. It runs
while a row round is in the array and during a core reset, and it is
stopped while the array is idle. Its gate is open while ``pixel_round`` is
high, for ``PATH_LATENCY`` + 2 = 8 cycles after the last pixel of a round,
and while ``logic_reset`` is high. A region counts as in the array from the
acceptance of its close until its last result beat is accepted. At the
clock pins of the row buffers you can rely on these bounds, which the
testbench checks:

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Condition
     - Bound
     - Measured
   * - Core reset
     - Every rising edge of ``core_clk`` from the fifth after
       ``core_rst_n`` falls until ``core_rst_n`` rises reaches the row
       buffers
     - From the fourth edge, or throughout if a round was in the array
   * - No region in the array, after a core reset
     - No edge after the fifth rising edge of ``core_clk`` after
       ``core_rst_n`` rises
     - The last edge is the third
   * - No region in the array, after the last result beat
     - No edge after the rising edge of ``core_clk`` at which that beat is
       accepted
     - The last edge comes 9 cycles after the last pixel of the round and
       at least 8 cycles before the beat

Crossing
~~~~~~~~

The configuration lives in the core domain and is reached from
``sgm_regs`` over a four-phase request and acknowledge crossing. The reg
side captures the address, write flag and data, then raises its request,
which a two-flop synchronizer brings to the core. The core makes the access,
holds the read data, and raises its acknowledge, which a synchronizer
brings back. The reg side drives ``reg_ack`` and ``reg_rdata`` from its own
flip-flops, drops the request at the edge that completes the access, and
starts the next access only when the acknowledge has fallen again. The data held on either side is stable
whenever the synchronized handshake signal that qualifies it is high.

Each side of the handshake resets with its own domain, but a core reset
reaches the core side, the configuration registers and the counters only
once no acknowledge is on its way. While ``core_ack`` and the synchronized
request are both high, and the register side is out of reset as a
two-flop synchronizer of ``reg_rst_n`` in ``core_clk`` sees it, the core
holds its acknowledge and makes no new access. The reset takes effect in
the cycle after the synchronized request falls. The core therefore never
serves a request twice, ``read_hold`` is stable while ``ack_synced``
qualifies it, and no access completes while the registers behind the port
are in reset. An access that the core served before the reset completes
at one of the first 5 rising edges of ``reg_clk`` after ``core_rst_n``
falls, so a write that completes at one of those edges may have been
undone by the reset. An access that the core had not served when the reset
arrived is served after the release.

Resets
~~~~~~

Each reset pin enters a two-flop synchronizer of its own clock.
``port_reset`` is the synchronizer's output, and ``logic_reset`` follows it
by one flip-flop. Assertion and release are both synchronous, so every
handshake output changes only at an edge of its own clock, and no flip-flop
of the design has an asynchronous reset. All flip-flops can then be scan
flip-flops, which ASAP7 offers only without a reset. Flip-flops without a
reset (wide data) are never read before a valid flag that has one marks
them.

The minimum reset length is 8 rising edges of the domain's clock. Two
clear the synchronizer, one passes to ``logic_reset``, one resets the
logic, and the rest are margin for the clock gates, which pass their
first edge one cycle after their enable rises.

The core reset must also span 6 rising edges of ``reg_clk``, for the
register crossing. An acknowledge raised up to the third ``core_clk`` edge
after the fall raises ``reg_ack`` at the fourth ``reg_clk`` edge at the
latest, and the request falls at the next edge, which completes the
access. The core sees the fall 2 to 3 ``core_clk`` edges later and resets
its registers at the next edge, which must come before ``logic_reset``
falls 3 edges after the release. Six ``reg_clk`` edges span more than
50 ns, which leaves most of a ``reg_clk`` period of margin at every core
clock of the revisions.

In ``scan_mode`` both synchronizers are bypassed, and each pin drives
``port_reset`` and ``logic_reset`` of its domain directly. The bypass is
built from kit gates, an AND of ``scan_mode`` and the pin, so that
``scan_mode`` at 0 cuts the pin from the logic in every netlist.

At power-up ``core_rst_n`` must stay low until ``reg_rst_n`` has been low
for 5 rising edges of ``reg_clk`` (interface, section Resets). Every
revision needs that order but the power-up fix ``sgm_compact_reset``: the
base, the 1.0 GHz and 1.1 GHz revisions, the tolerance revision, the
compact derivative, and both low-power revisions, 960 MHz and 1.0 GHz.

Timing plan
~~~~~~~~~~~

Every figure is taken at SS with 5% on-chip variation on cells and nets,
31.25 ps of setup and 8 ps of hold uncertainty, and 10% more on the SRAMs,
whose views are typical only. The 10% applies to the SRAMs' delays and to
their setup and hold checks, so their 50 ps setup and hold times are timed
as 55 ps. Placed timing must be within 5% of the period (52 ps) before
routing starts. Synthesis maps to LVT and RVT cells, and SLVT cells come
only from repair after placement. At most 35% of the standard cells may be
SLVT.

Clock tree bounds
~~~~~~~~~~~~~~~~~

The tree's skew is bounded by the hold budget of the shortest path in the
block, a scan hop from one flip-flop's QN to its neighbour's SI with no
logic between them. That hop holds without a buffer while the capturing
flip-flop's clock trails the launching one's by less than the flip-flop's
clock-to-QN with the 0.95 early derate, less the SI hold time and the 8 ps
hold uncertainty. From the kit's SDFHx1 views the bounds are:

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock to QN (ps)
     - SI hold (ps)
     - Skew bound (ps)
   * - SS
     - 69.4
     - 2.0
     - 55
   * - TT
     - 46.7
     - 2.6
     - 33
   * - FF
     - 33.6
     - 4.2
     - 19

Skew is the latest less the earliest clock arrival over every flip-flop of
one clock, in one mode and corner. The tree is built for 20 ps on
estimated wires. Once it is routed and extracted, the branches whose delay
lies mostly in long wires come early and the deeper branches behind the
unit clock gates late, so the routing stage evens the tree out by
threshold flavour, which keeps each cell's footprint and wires. From the
root down, a clock buffer or gate whose registers all come late takes the
next faster flavour, one whose registers all come early the next slower
one, and one whose registers span both leaves the choice to the cells
below it. A flavour step moves the arrivals about three times as far at SS
as at FF, so a faster cell may take no register before the earliest at FF
nor spread the registers over more than 42 ps at SS, and a slower one may
take no register past the latest at either corner. The low-power
revisions and the derivative run the slower passes first and allow 50 ps
at SS and a latest late arrival at SS of 380 ps, since the volume slots'
request registers, behind SRAM gates of the fastest flavour, come last at
FF and among the first at SS. Since an
SRAM pin may come no later than the latest flip-flop, the branches that
clock SRAMs alone take faster flavours while their pins come near it, and
no step may take the latest flip-flop before an SRAM pin. Hold is repaired
after it.

The port budgets count from the mean clock arrival, so the chip must
deliver each clock to the block's pin ahead of its own registers by the
block's insertion delay. The insertion delay (the latest arrival at any
flip-flop or SRAM) may be at most 40% of the clock's functional period at
every corner, the outside share of a stream port's budget: 416.6 ps at
960 MHz, 400 ps at 1.0 GHz and 363.6 ps at 1.1 GHz.

The SRAM clock pins are tapped two levels above the tree's leaves, so that
each SRAM is clocked no later than the flip-flops that drive its inputs and
its 55 ps hold time is met without buffers. Each SRAM pin must arrive no
later than the latest flip-flop and at most 100 ps before the earliest. The
lead moves time from the SRAMs' input paths, which have over 700 ps of
setup slack at SS, to their read paths, whose shortest read delay (196 ps
with the early derate) keeps their hold.

Floorplan
---------

The die is about 2:1 with the long edge north. The first estimate was
9,550 um2 of macros and about 7,500 um2 of cells at 52% utilization (cells,
taps and macros over the core), a core near 256 by 128 um.

The outline was fixed at RTL freeze from the first floorplan at 24
disparities. That floorplan sized the core from the synthesized cell area,
the growth from scan flip-flops, an estimate of the taps and the macro area
at 52%, half as high as wide, rounded up to whole steps of eight rows and
whole sites. The core is 256.014 by 129.600 um, 2.16 um inside a die of
260.334 by 133.920 um. Placed, the block fills 53.0% of the core (run
place-d24), and routed 53.2% (run closure-1).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Area
     - Contents
   * - North band, west half
     - Fill decode under the ``cin_*`` pins
   * - North band, east half
     - Output staging under the ``res_*`` pins
   * - Middle, west of centre
     - The five volume SRAMs in a row, pins facing shared channels (R0
       and MY pairs), merge and clear logic in the channels
   * - East of centre
     - The paths with their nine row-buffer SRAMs, and the
       winner-take-all unit
   * - West edge
     - Register port, crossing, region manager, clock and scan pins

Macros are placed by script on the placement grid, R0 or MY only, with
halos that leave room for about five hold buffers on every SRAM input.
SRAM inputs are driven from flip-flops placed at the macro, and SRAM
outputs are registered at once. Signals may use M1 to M7, and the flow
routes them on M2 to M7. The grid has
M1 and M2 rails and a mesh up to M9, with the block's supply pins on the
M9 straps, and it must meet 3% static drop per rail with 4 mW per volume
SRAM and 2 mW per row-buffer SRAM.

The clock tree is built with M5 wires, as one tree for the flip-flops and
the SRAM clock pins together, because a separate macro tree spreads the
arrivals of 14 SRAMs and exhausts hold repair. The SRAM pins are taken off
the tree while it is built and are then hung two levels above their nearest
leaf, each SRAM on a trunk buffer of its own and a buffer beside each pin.

Compact derivative floorplan
----------------------------

The compact derivative ``sgm_compact`` lays out the same synthesized
netlist in an outline about a fifth smaller, at 960 MHz, with the base's
ports, pin order, edges, pin layers, clocks, grid rules and targets. Its
settings, ``flow/compact/settings.tcl``, are read after the base's and
state only what differs, each with its reason.

Outline
~~~~~~~

The base's core of 33,179 um2 at 52% scales by 52/65 to about
26,540 um2. The base's rule (half as high as wide, rounded up to whole
steps of eight rows) is not used: one step moves the die by about
507 um2, and the result falls on either side of the area window of
28,000 to 28,400 um2 for a 0.02% change of the estimate. The outline is
fixed by hand: a core of 229.014 by 116.640 um (4,241 sites by 54 steps of
eight rows), 2.16 um inside a die of 233.334 by 120.960 um, 28,224 um2
at 1.929:1. The aspect is the base's within 1%.

The macros keep the base's topology and rules. The volume row lies under
the 10.8 um north band, west of centre, with its bottom 21.6 um above the
core's south edge. The three row-buffer groups stack at the east edge on
eight-row steps (bottoms at 2.16, 36.72 and 71.28 um), 102.72 um high,
3.12 um under the band.

Regions
~~~~~~~

The floorplan stage tiles the core into five regions, measures each
region's free rows (the rows that the taps cut a halo away from every
macro), adds the area of the units planned in it (flip-flops at their
scan size) and of its taps, and stops when a region's planned density
exceeds the placement density of 0.62. It writes the plan to
``regions.tsv`` in the build folder, and the floorplan check measures the
placed density of each region against it.

With the base's plan, every path unit and the winner-take-all unit in the
array region, east of the volume row, that region holds 5,955 um2 in
8,290 um2 of rows, 0.718. The derivative's plan follows the data flow:

- The three downward paths stay beside their row-buffer groups, so that
  each row buffer's read, the recursion and the write-back stay a short
  loop, and the winner-take-all unit stays between the paths' outputs
  and the output staging under the ``res_*`` pins.
- The left-right path reads only the volume and keeps its recursion
  inside the unit, with no row buffer. It is planned in the strip under
  the volume row, below the channels that it reads.
- That alone left the array region at 0.632. The macro channels are
  sized for each SRAM pin's flip-flop and five hold buffers; the routed
  base put 233 hold buffers on the 1,986 data, address and enable inputs
  of its 14 SRAMs, about one for every eight, so the channels are planned
  at the placement density instead of 0.5. The volume row narrows by
  3.4 um, which the array region gains (0.607).

.. list-table:: Region plan of the compact derivative with its spare cells (run compact-s1)
   :header-rows: 1

   * - Region
     - Box (um)
     - Free rows (um2)
     - Planned (um2)
     - Density
     - Units
   * - North band
     - 2.16, 108.00 to 231.17, 118.80
     - 2,371
     - 707
     - 0.298
     - ``u_fill``, ``u_gate_fill``, ``u_out``
   * - West strip
     - 2.16, 2.16 to 10.80, 108.00
     - 818
     - 362
     - 0.442
     - ``u_regs``, ``u_region``, both reset synchronizers
   * - Volume channels
     - 10.80, 22.68 to 119.45, 108.00
     - 1,295
     - 697
     - 0.538
     - ``u_volume``
   * - Under the volume row
     - 10.80, 2.16 to 119.45, 22.68
     - 2,229
     - 729
     - 0.327
     - ``u_path_lr``
   * - Array
     - 119.45, 2.16 to 231.17, 108.00
     - 8,642
     - 5,295
     - 0.613
     - ``u_path_tl``, ``u_path_t``, ``u_path_tr``, ``u_wta``,
       ``u_gate_path``, the top level's own cells

Without the spares (run compact-fp3) the densities were 0.289, 0.416,
0.520, 0.323 and 0.607.

Spare cells
~~~~~~~~~~~

The derivative is the next layout to be taped out, and it carries spare
cells so that a small logic fix can be made in the metal layers alone.
A group holds three scan flip-flops of the chains' type
(``SDFHx1_ASAP7_75t_R``), two each of NAND2, NOR2, INV and BUF, one each
of AOI21, OAI21 and XOR2, and a tie-low cell that holds every input. A
plain flip-flop would sit on no chain, so the third flip-flop is a scan
flip-flop too, which serves in its place. A group is 15 cells and
1.94 um2, laid over two rows (3.6 um wide), so that it fits the 5.6 um
volume channels.

Groups stand on a grid of 20 um, so a fix anywhere finds a group within
about 14 um. Each region gets a grid of its own, at least one point
across and one up, and each point moves to the nearest rows that hold a
group. A point with none within half a pitch is dropped unless its region
would keep fewer than two groups. This gives 11 groups in the north band,
5 in the west strip, 12 in the volume channels, 5 under the volume row
and 26 in the array region, 59 in all. After global placement a target
with fewer than two groups within 10 um gets more beside it: the
register port's core-side handshake and the core reset synchronizer got
one each, and the register reset synchronizer had two. The region budget
counts the planned groups in their regions and two more for each target
in the target's region.

Gates and tie cells are ``dont_touch``. A spare flip-flop must hang on a
leaf of the ungated ``core_clk`` tree, never behind the fill or array
clock gate, or in the west strip, for one group in two, on ``reg_clk``.
The flip-flops are taken off their clocks while the tree is built and
then hang on the leaf of their clock's nearest ungated register. In the
east of the array region every register is behind the array clock gate,
and a spare flip-flop there came 19 ps after the other registers at FF,
on a leaf 60 um away (run compact-s12). So a group farther than 10 um from
an ungated register of its clock gets no flip-flops: 15 of the 61 groups.
Spare flip-flops join their clock's chains, with the scan enable on
``scan_en`` and only D tied.

The 61 groups hold 870 cells, 1.6% of the 53,438 standard cells and
102 um2, 1.3% of the cell area. That is more than the 400 cells the plan
expected, since the 20 um grid over 26,700 um2 of core gives about 60
points and a group is 15 cells.

Chain order
~~~~~~~~~~~

The placement stage cuts each clock's flip-flops into stripes and
stitches each stripe into one chain (seven on ``core_clk``, one on
``reg_clk``). In the derivative, once the tree stands, each chain keeps
its flip-flops and takes them leaf by leaf: its leaves follow each other
in the order of their flip-flops' mean position on the chain, and each
leaf's flip-flops keep their order. Consecutive flip-flops then share a
leaf, and its arrival, wherever the chain holds more than one flip-flop
of that leaf. Chains stay in one clock domain and balanced per clock
(1,839 flip-flops on each ``core_clk`` chain, 84 on ``reg_clk``), may cross
from one clock gate's leaves to another's, because ``scan_en`` opens
every gate in shift, and never end on a synchronizer's first stage.
Along the chains, 6,567 changes of leaf fell to 617, and the hold buffers
on scan shift inputs from 513 (compact-r3) to 18.

Clock tree
~~~~~~~~~~

The tree starts from the base's recipe: one tree for the flip-flops and
the SRAM clock pins, the SRAM pins tapped two levels above their nearest
leaf. Register skew at FF binds it (19 ps), and the derivative aims at
about 18 ps. Two steps serve it:

- A register that the tree builder leaves on a leaf of its own, below a
  buffer that drives only that leaf, joins the nearest leaf of the same
  branch. One such register in a volume channel came 2 ps after every
  other, and the SRAM tapped above it 7 ps after that.
- The routed tree is evened out by threshold flavour, as in the base
  (see Clock tree bounds).

With the spare cells the placement changed, and the tree builder made
436 leaves where it had made 290, so the SRAM branches were set again
(run compact-s13):

- The SRAM pins, tapped two levels above their nearest leaf, came 6 to
  7 ps after the latest register at every corner. Their trunk and pin
  buffers take the fastest flavour.
- The north-east row-buffer group, at the far end of the array clock
  gate's tree, and the middle group's third row buffer still came up to
  4 ps after it at FF. They are tapped three levels up. Tapping every row
  buffer there loaded the gated tree's upper levels and spread the
  registers over 19.3 ps at FF.

With the routed tree evened out, register skew is 34.8, 14.2 and 9.2 ps
at SS, TT and FF (run clock-tree-1), and the SRAM pins come before the
latest register at every corner.

Low-power revision
------------------

The low-power revision ``sgm_low_power`` is the base's function at the
ports, cycle for cycle, with the base's registers, ``ID`` (revision 0x01),
die, pins, macros, grid, clocks, modes and constraints. Its RTL is the
base's with ``flow/low_power/sgm_low_power_rtl.patch``, and it is laid out
afresh from its own synthesis with the base's flow and the settings in
``flow/low_power/settings.tcl``. It gates the SRAM clocks and the clocks of
the idle flip-flop banks, and holds the SRAM inputs between accesses. Its
1.0 GHz revision ``sgm_low_power_ghz`` is a timing ECO of its routed
layout, as ``sgm_ghz`` is of the base's (section 1.0 GHz low-power
revision).

Clock gates
~~~~~~~~~~~

Every new gate is an ``sgm_clock_gate``. Its enable is ORed with the core
domain's ``logic_reset``, so that a reset reaches the flip-flops and SRAMs
behind it, and ``scan_en`` drives its test enable. A gate passes the rising
edge at which its enable is high.

.. list-table::
   :header-rows: 1
   :widths: 34 14 30 22

   * - Gate
     - Clock
     - Enable
     - Behind it
   * - ``u_path_{tl,t,tr}.u_gate_read``
     - array clock
     - ``read_enable`` or ``write_enable``
     - ``rclk`` of the path's three row buffers
   * - ``u_path_{tl,t,tr}.u_gate_write``
     - array clock
     - ``write_enable``
     - ``wclk`` of the path's three row buffers
   * - ``u_volume.g_slot[n].u_sram.u_gate_macro``
     - ``core_clk``
     - ``request_enable``
     - ``clk`` of slot n
   * - ``u_volume.g_slot[n].u_sram.u_gate_request``
     - ``core_clk``
     - the slot's access in the next cycle
     - the slot's address and write data registers
   * - ``u_volume.g_slot[n].u_sram.u_gate_read``
     - ``core_clk``
     - ``read_done``, a read at the previous edge
     - the slot's read data register
   * - ``u_wta.g_buffer[b].g_lane[l].g_group[g].u_gate``
     - ``core_clk``
     - ``row_write[b][l][g]``
     - one group of the drain buffer's store (104 flip-flops)
   * - ``u_wta.g_buffer[b].g_lane[l].u_gate_header``
     - ``core_clk``
     - ``lane_write[b][l]``
     - the lane's header and valid flag
   * - ``u_wta.g_buffer[b].u_gate_right``
     - ``core_clk``
     - ``last_write[b]``
     - the buffer's right winners
   * - ``u_wta.u_gate_read``
     - ``core_clk``
     - a beat issued while the read stage is free
     - the read stage's beat
   * - ``u_wta.u_gate_output``
     - ``core_clk``
     - a valid read beat while the output stage is free
     - the output beat
   * - ``u_out.u_gate_skid``, ``u_out.u_gate_data``
     - ``core_clk``
     - a load of the skid or of the port data
     - ``skid_data``, ``res_data``

An SRAM gate's enable is the flip-flop that the SRAM samples at the same
edge, so the enable path is one register. The enable flip-flops
(``read_enable``, ``write_enable``, ``request_enable``, ``request_write``)
load in every cycle, because they must fall in the cycle after an access,
when the SRAM's gate is shut. The address and write-data registers of the
volume slots, and the row buffers' address registers, load only for an
access, so those SRAM pins stay quiet between accesses. The row buffers'
write data are the path cost registers, which the WTA reads in every
cycle, so they are not held.

The read clock of a row buffer carries every write edge as well as the
read edges, and row 7 is written as in the base. The SRAM model checks the
write port at the read clock's edges and requires a write after every
read, so a read clock for reads alone, or no write of row 7, fails it
(design review L5). The write clock carries the write edges alone. The
volume slot's read data register loads in the cycle after a read, which is
what it would load in any cycle, because the SRAM's output changes only at
a read. The drain's read and output stages load only a beat that leaves,
and hold between beats.

The array clock's bounds at the row buffers (section Clocks) keep holding,
because the new gates only remove edges and are open during a core reset.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

An SRAM gate takes the place of the base's pin buffer in the SRAM's clock
branch. Before the tree is built the SRAM gates leave their clocks, and
once it stands each is hung on a trunk buffer from a tap of the register
tree, sized to ``ICGx4_ASAP7_75t_SL`` and placed beside its SRAM's clock
pin. A row-buffer gate drives its three SRAMs through a pin buffer each. A
volume gate drives its SRAM directly. A trunk that runs farther than 80 um
gets a repeater midway. The gates start a level higher than the base's
SRAMs, and each trunk then moves up or down its branch, on placement wires,
until its SRAMs come at least 8 ps before the latest register and lead the
earliest by at most 70 ps, at SS and at FF. A trunk also moves up while
more than a tenth of its SRAMs' data inputs miss hold at FF, and where the
level above leads too far it goes back to that level behind LVT clock
buffers (``BUFx4_ASAP7_75t_L``, the register tree's flavour), one more each
round until it no longer leads too far, at most four. The volume SRAMs so
come before the request flip-flops that feed them at FF, and the revision
needs 428 hold buffers where the base needs 1,099 (run release-1.11). The
routed tree is evened out by threshold flavour as section Clock tree
bounds describes. The chains are ordered by clock leaf, as in the compact
derivative.

The revision has no power recovery stage. Run low-power-1 had one after
routing, which moved 3,779 cells to a slower flavour or a smaller drive,
took the worst setup end at SS from over 100 ps to 51.1 ps and saved
0.06 mW of 94.17 mW. The slack is worth more to the 1.0 GHz revision.

1.0 GHz low-power revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgm_low_power_ghz`` runs the low-power revision at a 1.0 ns core clock
in ``func``. It is the base's timing ECO stage (``eco/timing_eco.tcl``,
called by ``eco/sgm_low_power_ghz.tcl`` with the revision's settings) on
the revision's routed database: sizing, buffering and flavour swaps, with
the clock tree's cells, the SRAM clock gates and the trunk pads held, and
at most 3% of the revision's standard cells added, resized or moved. Its
function, pins, pin order, outline, grid and clock tree are those of the
960 MHz low-power layout, which sign-off holds by its [frozen] table, and
its workload power is measured on the same bench run at the 1.0 ns period.
The revision keeps the power-up order of the resets (interface, section
Resets).

16-disparity derivative
-----------------------

The 16-disparity derivative ``sgm_d16`` serves a stereo pair whose
disparities stay below 16. Its top module is ``quartzite_sgm_d16``, so its
views can sit in one library beside the base's. It is the low-power
revision with the power-up fix of ``sgm_compact_reset``, at
``DISPARITIES`` = 16, on memories sized for that range. It has the base's
ports, pin order, edges, pin layers, clocks, modes, constraints and register
map, and ``ID`` reads 0x5347_0310 (revision 0x03, 16 disparities). Because
it carries the power-up fix, the resets may be released in any order
(interface, section Resets).

Its RTL, benches and cases are one patch series applied by make to a copy
of the frozen sources: ``flow/low_power/sgm_low_power_rtl.patch``, the
power-up fix's ``eco/sgm_compact_reset_rtl.patch`` and
``eco/sgm_compact_reset_tests.patch``, then ``flow/d16/sgm_d16_rtl.patch``
(the top's name and ``DISPARITIES``), ``flow/d16/sgm_d16_memory.patch``
(the memories) and ``flow/d16/sgm_d16_tests.patch`` (benches, cases and
the SRAM model). The released sources are not edited. It is laid out
afresh with the base's flow and the settings of the low-power revision and
of ``flow/d16/settings.tcl``, read in that order.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Memory
     - Word
     - SRAMs
     - Mapping
   * - Volume slot
     - 16 lanes of 4 bits, 64 bits
     - one ``fakeram_256x64`` a slot (16.72 x 42.0 um), 5 in all
     - word 32y + x holds pixel (x, y), lane d at bits [4d+3:4d]
   * - Row buffer
     - 16 lanes of 6 bits, 96 bits
     - two ``fakeregfile_128x64`` a path (8.36 x 33.6 um), 6 in all
     - entry 32k + x, lane d at bits [6d+5:6d] of the 128 bits across
       both SRAMs, bits [127:96] never written

The volume wrapper takes the narrowest SRAM that holds the pixel word
(``fakeram_256x64`` for 64 bits or less), and its read data above the word
read as zero. A path keeps as many row buffers as its entry needs in
64-bit words, rounded up. The last row buffer's write mask is 0 on the 32
bits that no lane uses, so they are never written and never read. The 11
SRAMs take 5,197 um2 against the base's 9,551 um2 in 14. The low-power
revision's gates stay on every SRAM clock pin: one gate a volume slot, and
a read and a write gate a path, each of which now clocks two row buffers.
The row-buffer clock rules stay as in the low-power revision, the read
clock with every write edge and row 7 written (design review L5).

Size
~~~~

The units that scale with the lanes shrink by about a third, and the
winner-take-all unit grows, because at 16 disparities it checks the right
pixels 0 to 16 of each row. The first synthesis gave 39,620 cells against
the low-power revision's 46,396, and placement 42,030 standard cells and
3,766 taps (run d16-1). Placed, routed and repaired, the derivative has
43,299 standard cells (run release-1.11). That is about 6% under the
plan's estimate of 46,000 cells, which this section replaces, and well
inside the ceiling of 92,000.

Outline
~~~~~~~

The outline follows the base's rule on the derivative's first synthesis:
cells, the growth from scan flip-flops, an estimate of the taps and the
macros at 52% of the core, half as high as wide, rounded up to whole steps
of eight rows (2.16 um) and whole sites (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Cells of the first synthesis
     - 5,537.8 um2
   * - Growth from DFFHQN to SDFH scan flip-flops
     - 843.3 um2
   * - Taps (two end caps a row and one every 25 um)
     - 120.5 um2
   * - SRAMs
     - 5,196.6 um2
   * - Total
     - 11,698.2 um2

At 52% the core needs 22,497 um2. Half as high as wide that is 106.06 um
high, which rounds up to 50 steps, 108.000 um. The width is then
208.30 um, which rounds up to 3,858 sites, 208.332 um. The core is
208.332 by 108.000 um (22,500 um2), 2.16 um inside a die of 212.652 by
112.320 um, 23,885 um2 at 1.893:1. The outline is fixed from the
derivative's RTL freeze on, and its limits hold the die to 23,850 to
23,920 um2.

The pins keep the base's order, edges and layers, and the edges are
shorter, so the pitch narrows. On the north edge the 114 ``cin_*`` pins
lie 0.864 to 0.912 um apart in the west half and the 146 ``res_*`` pins
0.672 to 0.720 um apart in the east half, on M5 tracks. The 97 west-edge
pins lie 1.056 to 1.104 um apart on M4.

Floorplan
~~~~~~~~~

The floorplan keeps the base's topology: fill under the ``cin_*`` pins,
output staging under the ``res_*`` pins, the five volume SRAMs in a row
under the 10.8 um north band in R0 and MY pairs with shared channels
(x 10.80 to 117.80 um, bottom at 56.16 um), and the register port, clocks
and scan on the west edge beside the 8.64 um west strip.

The base stacks its three row-buffer groups of 33.6 um at the east edge,
102.72 um high, which no longer fits under the band of a 108 um core. The
derivative's groups stand side by side along the south edge under the
volume row, west to east ``u_path_tl``, ``u_path_t`` and ``u_path_tr``,
each group's two SRAMs facing a channel of their own (x 36.39 to 122.52 um,
y 2.16 to 35.76 um). Each downward path then sits between the pixel bus,
which leaves the volume row above it, and its own row buffers below, so
its read, recursion and write-back stay a short loop. The winner-take-all
unit and the left-right path fill the array region east of the volume
row, between the paths' outputs and the output staging under the
``res_*`` pins.

The compact derivative's region budget (section Regions) is used on the
new die, with the downward paths planned under the volume row:

.. list-table::
   :header-rows: 1
   :widths: 20 30 14 14 12 10

   * - Region
     - Units
     - Free um2
     - Planned um2
     - Planned
     - Placed
   * - North band
     - ``u_fill``, ``u_gate_fill``, ``u_out``
     - 2,250
     - 582
     - 0.259
     - 0.474
   * - West strip
     - ``u_regs``, ``u_region``, resets
     - 790
     - 335
     - 0.424
     - 0.242
   * - Volume channels
     - ``u_volume``
     - 858
     - 440
     - 0.513
     - 0.450
   * - Under the volume row
     - ``u_path_tl``, ``u_path_t``, ``u_path_tr``
     - 3,766
     - 1,554
     - 0.413
     - 0.456
   * - Array
     - ``u_path_lr``, ``u_wta``, ``u_gate_path``, top level
     - 8,441
     - 3,581
     - 0.424
     - 0.409

The placed densities are those of the routed layout (run d16-1). Every
planned density is under the placement density of 0.62.

Clocks
~~~~~~

The clocks, modes and uncertainties are the base's, and the tree follows
the low-power revision's rules: the SRAM gates are set aside while the
tree is built and hung on trunks that move along their branch by arrival
and by the hold of their SRAMs' inputs, and the chains are ordered by
clock leaf. The power-up fix adds a third reset synchronizer,
``u_regs.u_reg_reset_sync``, whose first stage the constraints bound by
``set_max_delay`` from ``reg_rst_n``, as they do the other two.

1.0 GHz revision of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``sgm_d16_ghz`` runs the derivative at a 1.0 ns core clock in ``func``,
under the same top ``quartzite_sgm_d16``. It is the base's timing ECO stage
(``eco/timing_eco.tcl``, called by ``eco/sgm_d16_ghz.tcl`` with the
derivative's settings) on the derivative's routed database: sizing,
buffering and flavour swaps, with the clock tree's cells, the SRAM clock
gates and the trunk pads held, and at most 3% of the derivative's 43,299
standard cells added, resized or moved. Its function, pins, pin order,
outline, die, macros, grid and clock tree are those of the 960 MHz
derivative, which sign-off holds by its [frozen] table, and it keeps the
derivative's locked limits, its die-area goal included. Its workload power
is measured on the same bench run at the 1.0 ns period. Like the
derivative, it needs no order of the resets at power-up.

RTL freeze
----------

The RTL is frozen from the first full pass to GDS on. A change to it needs
a reason from a sign-off report, a review or a failing test, and the reason
goes into its commit message.

The 16-disparity derivative's RTL, its whole patch series, is frozen from
its first full pass on (run d16-1, commit 35f18ab), and so is its outline
of 212.652 by 112.320 um. A change to the series follows the same rule,
and a fault that is found only at 16 disparities is fixed in the series
with its reason and a test.

Test
----

Eight scan chains are stitched at layout: seven balanced chains on
``core_clk`` and one on ``reg_clk``. Chains never mix clocks and never end
on the first flip-flop of a synchronizer. ``scan_en`` reaches the chains
through a buffer tree.
