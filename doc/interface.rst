Quartzite-SGM interface
=======================

Quartzite-SGM has two streams on the core clock, a register port on the
register clock, two clocks, two resets and a scan port. This page gives
everything that can be seen at those pins. The computation itself is given
in the specification, section Function.

Ports
-----

Every input is captured by a flip-flop and every output is driven by a
flip-flop, because the streams leave only 60% of the period inside the
block.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Use
   * - ``core_clk``
     - in
     -
     - Core clock, 960 MHz (1.0 GHz or 1.1 GHz after a timing ECO)
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     -
     - Register clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low
   * - ``cin_valid``
     - in
     - core
     - Coincidence beat valid
   * - ``cin_ready``
     - out
     - core
     - Coincidence beat accepted when both are high
   * - ``cin_data[111:0]``
     - in
     - core
     - Coincidence beat
   * - ``res_valid``
     - out
     - core
     - Result beat valid
   * - ``res_ready``
     - in
     - core
     - Result beat taken when both are high
   * - ``res_data[143:0]``
     - out
     - core
     - Result beat
   * - ``reg_req``
     - in
     - reg
     - Register request
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr[7:0]``
     - in
     - reg
     - Byte address; bits 1 and 0 are ignored
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data
   * - ``reg_ack``
     - out
     - reg
     - Request served, high for one cycle
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - both
     - Scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - both
     - Test mode, 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - both
     - Chains 0 to 6 on ``core_clk``, chain 7 on ``reg_clk``
   * - ``scan_out[7:0]``
     - out
     - both
     - Chain outputs

Streams
-------

Both streams use the usual valid/ready rule. A beat moves at a rising
edge of ``core_clk`` at which valid and ready are both high. The sender
holds valid and the data stable until the beat moves, and ready may fall
while valid is low. ``cin_ready`` is high while the input is enabled, the
volume clear after reset is over, and the input holds no beat or holds one
that leaves at the next edge, so a beat offered then is taken at the next
edge.
``res_valid`` never falls while ``res_ready`` is low. While ``res_valid``
is low, ``res_data`` holds the last beat that left, and it is 0 from the
release of the core reset until the first beat.

The coincidence stream takes at most one beat every two cycles.
``cin_ready`` is low for at least one cycle after each accepted beat. A beat
offered as soon as ``cin_ready`` allows is taken two cycles after the
previous one, unless an open stalls. An open that stalls is itself taken,
and the beat after it waits.

Coincidence beat
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Bits
     - Field
     - Meaning
   * - ``[1:0]``
     - kind
     - 0 event, 1 open region, 2 close region, 3 reserved
   * - ``[11:2]``
     - x
     - Pixel column in the image, 0 to 1023
   * - ``[21:12]``
     - y
     - Pixel row in the image, 0 to 1023
   * - ``[29:22]``
     - mask
     - Bit i set when pair i is present (events only)
   * - ``[30+9i+4:30+9i]``
     - disparity i
     - Disparity of pair i, i = 0 to 7
   * - ``[30+9i+8:30+9i+5]``
     - code i
     - Time-difference code of pair i
   * - ``[111:102]``
     - reserved
     - Ignored

A region is 32 columns by 8 rows. Its coordinates are the region column
x[9:5] and the region row y[9:3], 12 bits together. An open or close beat
names the region that holds pixel (x, y), so its low bits x[4:0] and y[2:0]
are ignored. An event names one pixel, at column x[4:0] and row y[2:0]
inside the region.

Result beat
~~~~~~~~~~~

A result beat holds eight consecutive pixels of one row of one region.
Pixel i (i = 0 to 7) of the beat is at column 8g + i of the region, where
g is the column group.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Bits
     - Field
     - Meaning
   * - ``[15i+4:15i]``
     - disparity
     - Winning disparity of pixel i
   * - ``[15i+12:15i+5]``
     - cost
     - Aggregated cost of the four paths at the winning disparity
   * - ``[15i+13]``
     - checked
     - The left-right check was made
   * - ``[15i+14]``
     - consistent
     - Checked, and the two winners differ by at most T (``CHECK`` [1:0]
       in the tolerance revision, 1 in the others)
   * - ``[124:120]``
     - region column
     - x[9:5] of the region
   * - ``[131:125]``
     - region row
     - y[9:3] of the region
   * - ``[134:132]``
     - row
     - Row inside the region, 0 to 7
   * - ``[136:135]``
     - column group
     - g, 0 to 3
   * - ``[137]``
     - end of region
     - Set on the last beat of a region (row 7, group 3)
   * - ``[143:138]``
     - reserved
     - 0

Each region gives 32 beats. A region's beats leave in order of row, then
column group. Beats of up to four regions are interleaved, and the header
tells them apart. Each row round sends its lanes in order, so the first
beats and the end-of-region beats of regions leave in the order of their
closes.

Pin order
---------

The streams sit on the north edge in the matcher's order, from west to
east: ``cin_valid``, ``cin_ready``, ``cin_data[0]`` to ``cin_data[111]``,
``res_valid``, ``res_ready``, ``res_data[0]`` to ``res_data[143]``. The
``cin_*`` pins fill the west half of the edge and the ``res_*`` pins the
east half.

The west edge holds, from north to south: ``reg_clk``, ``reg_rst_n``,
``reg_req``, ``reg_write``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``,
``reg_ack``, ``reg_rdata[31:0]``, ``core_clk``, ``core_rst_n``,
``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``. The
east and south edges have no pins.

Register port
-------------

The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata``, and holds all four until ``reg_ack`` is high at a rising
edge of ``reg_clk``. That edge completes the access. ``reg_ack`` is high for
exactly one cycle an access, and ``reg_rdata`` is valid in that cycle. At
all other times ``reg_rdata`` is 0, and so it is for a write. The
master may start its next access in the next cycle. An access takes about
ten ``reg_clk`` cycles, because the registers live in the core domain and
each access crosses twice.

All registers are in the core domain. Reads have no side effects, so
every access can safely be made twice. Unused addresses read as 0 and
ignore writes, and so do writes to read-only registers.

The base, 1.0 GHz and 1.1 GHz revisions, the compact derivative and the
low-power revision (``sgm_low_power``) share one register map and read
revision 0x01 in ``ID``. The tolerance revision (``sgm_tolerance``) adds
``CHECK`` at 0x20 and reads revision 0x02 in ``ID``. The power-up fix
revision (``sgm_compact_reset``) and the 16-disparity derivative
(``sgm_d16``) read revision 0x03 in ``ID`` and otherwise have the base's
map. The derivative reads 16 in the disparity byte. Outside the tolerance
revision, 0x20 is an unused address. ``PENALTY`` has the same layout in all
nine.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5347_0118, tolerance revision 0x5347_0218, power-up fix
       revision 0x5347_0318, 16-disparity derivative 0x5347_0310
     - [31:16] 0x5347, [15:8] revision (0x01, 0x02 in the tolerance
       revision, 0x03 in the power-up fix revision and the 16-disparity
       derivative), [7:0] ``DISPARITIES``
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - [0] enable. While 0, ``cin_ready`` stays low. Regions already
       closed still aggregate and leave.
   * - 0x08
     - ``PENALTY``
     - RW
     - 0x0000_1004
     - [4:0] P1, [12:8] P2
   * - 0x0C
     - ``COST_LOW``
     - RW
     - 0x7654_3210
     - Cost table entries 0 to 7, entry i at [4i+3:4i]
   * - 0x10
     - ``COST_HIGH``
     - RW
     - 0xFEDC_BA98
     - Cost table entries 8 to 15, entry 8+i at [4i+3:4i]
   * - 0x14
     - ``STATUS``
     - RO
     - 0x0001_0000
     - [9:0] state of slot s at [2s+1:2s] (0 free, 1 filling, 2 queued,
       3 aggregating), [16] volume clear after reset in progress,
       [17] a row round has been issued and its last beat has not yet
       left the winner-take-all unit. Up to two beats can still wait at
       the output.
   * - 0x18
     - ``ERRORS``
     - RO, W1C
     - 0
     - [7:0] rejected opens, [15:8] dropped events, [23:16] repeated
       opens, [31:24] repeated closes. Each counter stops at 255. A write
       clears every counter whose field is written as 0xFF.
   * - 0x1C
     - ``REGIONS``
     - RO
     - 0
     - [15:0] regions completed, counted when each end-of-region beat is
       taken at the pins, and wrapping at 65536
   * - 0x20
     - ``CHECK``
     - RW, tolerance revision only
     - 0x0000_0001
     - [1:0] tolerance T of the left-right check, as used by the
       consistent bit of the result beat. T = 0 demands equal winners.

Unused bits read as 0. The reset values of ``ID`` show ``DISPARITIES`` =
24, the size that every revision but the 16-disparity derivative is built
at, and 16 in the derivative. A build at 32 reads 0x5347_0120, or
0x5347_0220 and 0x5347_0320 in the tolerance and power-up fix revisions. ``STATUS`` bit 16
is set from the core reset until 256 cycles after its release. An error is
counted within 16 ``core_clk`` cycles of the beat's acceptance.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - Two event beats for one pixel, back to back or with one beat
       between
     - Both merge. Every lane keeps the minimum over both beats.
   * - Two pairs of one beat with the same disparity
     - The lane keeps the smaller cost.
   * - Register write to ``COST_LOW`` or ``COST_HIGH`` during traffic
     - Each event beat uses either the old or the new table as a whole.
       Beats accepted before ``reg_req`` rises use the old one, and beats
       accepted after ``reg_ack`` the new one.
   * - Register write to ``PENALTY`` during traffic
     - Each region samples P1 and P2 when it starts to aggregate and uses
       them for all its pixels. A region that starts after ``reg_ack``
       uses the new values. Which values a region starting during the
       access uses is free.
   * - Register write to ``CHECK`` during traffic
     - A beat is checked with the T that ``CHECK`` holds when the beat
       enters the winner-take-all unit's output register, and all eight
       pixels of the beat use that T. Beats that leave before ``reg_req``
       rises use the old T, and beats that leave after ``reg_ack`` the new
       one. The exception is up to three beats that were already waiting
       while ``res_ready`` was low (offered at the pins, in the output
       unit's skid register and in the winner-take-all unit's output
       register), which may use either.
   * - Write of 0 to ``CONTROL`` enable
     - No beat is accepted after ``reg_ack``. A beat accepted before it is
       processed.
   * - Write to ``ERRORS`` while an error is counted
     - The order is free: the new error is either counted after the clear
       or cleared with the rest.
   * - Read of ``STATUS``, ``ERRORS`` or ``REGIONS`` during traffic
     - The value is a snapshot taken in the core domain between the rise
       of ``reg_req`` and ``reg_ack``.
   * - Open of a region that is already filling
     - Dropped, and counted as a repeated open.
   * - Open of a region that is queued or aggregating
     - Stalls the input until that pass frees its slot, and then opens a
       new pass. All beats of the first pass leave before any beat of the
       second.
   * - Event for a region after its close
     - The close marks the slot queued as it is taken, so the event is
       dropped and counted.
   * - Open while no slot is free
     - Stalls the input until a slot is freed, unless all five slots are
       filling. Then an open of a region that is not filling is dropped and
       counted as rejected.
   * - Close of a region that is not filling
     - Dropped, and counted as a repeated close.
   * - Event for a region that is not filling, or a beat of kind 3
     - Dropped, and counted as a dropped event.
   * - Event pair with a disparity at or above ``DISPARITIES``
     - That pair is ignored. The rest of the beat merges.

Resets
------

Each reset is active low and may be asserted at any time, with no relation
to either clock. Inside, each is synchronized to its own clock for both
assertion and release, so every handshake output changes only at an edge
of its own clock. ``reg_rst_n`` must stay low for at least 8 rising edges
of ``reg_clk``, and ``core_rst_n`` for at least 8 rising edges of
``core_clk`` and 6 of ``reg_clk``. ``core_rst_n`` and ``reg_rst_n`` may be
asserted alone or together, in any order.

At power-up both resets must be low, and ``core_rst_n`` must stay low
until ``reg_rst_n`` has been low for 5 rising edges of ``reg_clk``. The
register side's request flip-flop clears only when its own reset has
passed the synchronizer, and the core serves a request that is still high
when it leaves reset. A core released first can therefore take a request
that power-up left high, and make an access with whatever address, write
flag and data power-up left in the held command, so that a configuration
register may hold a random value. Once the register side has been reset,
the resets may again be asserted and released in any order. The rule holds
for every revision but the power-up fix and the 16-disparity derivative,
the low-power revision and its 1.0 GHz revision included, whose ports
behave as the base's in every cycle.

The power-up fix revision (``sgm_compact_reset``, ``ID`` revision 0x03)
and the 16-disparity derivative (``sgm_d16``), which carries the same fix
in its RTL, remove this rule. Their core makes no register access while
``reg_rst_n`` is low, as seen through a two-stage synchronizer in ``core_clk``, so the
resets may be released in any order at power-up too. The port takes
``reg_req`` at a rising edge of ``reg_clk``, and the request reaches the
core at the second rising edge of ``core_clk`` after that edge. When
``reg_rst_n`` is asserted alone during an access, the outcome follows from
the ``core_clk`` edge at which the request reached the core, counted from
the fall of ``reg_rst_n``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request reached the core
     - Outcome
   * - Before the fall, or less than 3 ``core_clk`` edges after it
     - Order-free. The access may be served (a write may land), and it is
       acknowledged, if at all, at one of the first 3 rising edges of
       ``reg_clk`` after the fall.
   * - 3 or more ``core_clk`` edges after the fall
     - Dropped. The access is not served and not acknowledged.
   * - ``reg_req`` held high through the register reset
     - The access is made again after the release, and acknowledged.

A handshake output falls one cycle before the logic behind it enters
reset. A beat or access that completes in that cycle is taken in by the
logic and then discarded by the reset. No transfer completes while the
logic behind the port is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The whole core domain is reset: slots, array, output queue,
       configuration registers (back to their reset values) and counters.
       ``cin_ready`` and ``res_valid`` fall within 3 ``core_clk`` edges of
       the assertion. Results in flight are lost, and a result beat that
       was offered but not taken is withdrawn. After the release the five
       slots are cleared in 256 cycles, and ``cin_ready`` rises at most
       270 ``core_clk`` cycles after the release. Register accesses wait
       while the core is in reset, and an access that the core has not
       served when the reset arrives is served after the release. An
       access that it has served completes at one of the first 5 rising
       edges of ``reg_clk`` after ``core_rst_n`` falls, before the reset
       reaches the configuration registers, and is not served again. A
       write that completes at one of those 5 edges may therefore have
       been served and then undone by the reset, so write the
       configuration again after every core reset.
   * - ``reg_rst_n``
     - The register side is reset. ``reg_ack`` falls within 3 ``reg_clk``
       edges of the assertion. An access in progress is abandoned. It may
       still be served (a write may land), and it is acknowledged, if at
       all, at one of the first 3 rising edges of ``reg_clk`` after the
       assertion. The core keeps its configuration and its traffic. After
       the release, a request is taken at the first ``reg_clk`` edge at
       which it is seen.
   * - both
     - Each side behaves as above. The block is ready once ``cin_ready``
       rises.

In ``scan_mode`` the reset synchronizers are bypassed, so each reset pin
acts directly on its domain.

Scan
----

Eight chains are stitched at layout: chains 0 to 6 on ``core_clk`` and
chain 7 on ``reg_clk``. Hold ``scan_mode`` and ``scan_en`` high to shift,
one bit a cycle at up to 100 MHz on both clocks. The chains are built from
scan flip-flops with inverted outputs, so a bit can come out inverted. The
chain lengths and the inversion of each position are listed by the layout
flow in ``build/flow/scan_chains.txt``. The tolerance revision adds one
flip-flop to each of two core chains, and its own list, traced through its
netlist, is ``build/eco-tolerance/scan_chains.txt`` and the chain list in
its hand-off folder. The compact derivative carries spare scan flip-flops
on its chains (six of them on chain 7), and orders each chain by clock
leaf, so its list (``build/compact/scan_chains.txt``) differs from the
base's. The power-up fix revision keeps the derivative's chains.
