Low-power revision without recovery, and its hold buffers
=========================================================

Run low-power-2: the low-power revision ``sgm_low_power`` laid out again
with ``make low-power`` from the same netlist as run low-power-1, with no
power recovery stage and with the SRAM clock trunks judged by their own
SRAMs' input hold. The final views now read the routed layout. Sign-off
passes with the locked limits as they now stand, which leave the power run
to the bench's workload run (design review L6).

Why recovery left the flow
--------------------------

Run low-power-1 (``runs/r018-sgm-low-power.rst``) decided it. Its recovery
stage changed 3,779 cells, took the worst setup end at SS from over
100 ps to 51.1 ps, and saved 0.06 mW of 94.17 mW. The revision must still
take the 1.0 GHz step, which takes 41.7 ps from every path at SS, so the
slack is worth more than the saving. ``flow/low_power/recover.tcl``, its
settings and its Makefile rule were removed, and the final stage reads
``route.odb`` again.

Cause of the hold buffers
-------------------------

Run low-power-1 had 1,000 hold buffers against the base's 567: 490 on SRAM
inputs (base 233) and 348 on logic between registers (base 81).
``make hold-cause`` (``scripts/hold_cause.tcl`` and
``scripts/hold_cause.py``) follows each chain of hold buffers to the pins
that it pads, takes the worst hold path to each at FF in ``func`` on the
layout's own extraction, and gives its launching and capturing registers,
the early clock arrival at the launch, the late one at the capture, the
hold time, the data path's own delay without the buffers, and the delay
that the buffers add. Low-power-1's layout was read from release 1.5's
build folder, by naming it in ``HOLD_CAUSE_LAYOUTS``. Grouped by launch and
capture, the largest groups:

.. list-table::
   :header-rows: 1

   * - Layout
     - Launch, capture
     - Ends
     - Buffer hops
     - Launch (ps)
     - Capture (ps)
     - Hold time (ps)
     - Own delay (ps)
   * - base (closure-1)
     - volume ``request_data`` to the slot's SRAM
     - 128
     - 148
     - 235.4
     - 211.5
     - 54.5
     - 19.0
   * - base
     - ``cin_data`` to ``u_fill.held``
     - 76
     - 118
     - 198.5
     - 219.8
     - 15.4
     - 30.2
   * - low-power-1
     - volume ``request_data`` to the slot's SRAM
     - 496
     - 948
     - 245.2
     - 230.5
     - 48.6
     - 13.3
   * - low-power-1
     - ``cin_data`` to ``u_fill.held``
     - 139
     - 224
     - 207.4
     - 243.7
     - 14.5
     - 38.2
   * - low-power-1
     - top-right path registers to its row buffers
     - 120
     - 120
     - 249.1
     - 234.8
     - 44.3
     - 22.7

A hop is one hold buffer on one end's worst path; a buffer that pads
several ends counts once for each. The volume slots' write data took 948
of low-power-1's 1,369 hops. Hold buffers that end on a logic gate, which
the class table counts as logic, sit on these same paths ahead of the
write data's last gate.

The tree's arrivals at FF (late, the clock-tree check's sinks) show why:

.. list-table::
   :header-rows: 1

   * - Volume slot
     - SRAM clock, low-power-1
     - Request flip-flops, mean
     - SRAM ahead by
   * - 0
     - 239.3
     - 235.3
     - -4.0
   * - 1
     - 237.5
     - 233.7
     - -3.8
   * - 2
     - 219.9
     - 239.2
     - 19.3
   * - 3
     - 218.9
     - 238.9
     - 20.0
   * - 4
     - 193.8
     - 235.8
     - 42.0

The SRAMs need 48 ps of hold and the request flip-flops' own paths to them
take 13 ps, so an SRAM clock that does not lead its request flip-flops by
about 35 ps pads every write-data bit. The trunks of slots 0 and 1 started
three levels above their nearest leaf, where they led the earliest
register by 132 ps at SS, and the window moved them two levels down; one
level down they still led by 107 ps, over the 70 ps lead limit, and the
next level lies 87 ps later at SS. The window judged every trunk against
the clock's earliest and latest registers alone, never against the
registers that feed its SRAMs. The volume gates' trunks and the row
buffers' gates are SLVT, which gain less than the register tree's LVT
buffers from SS to FF: slot 0's SRAM led its request flip-flops by 26 ps
at SS and trailed them by 4 ps at FF.

The fix
-------

``flow/cts.tcl`` now counts, for each SRAM gate's trunk, its SRAMs' data
inputs that miss hold at FF on placement wires, and moves the trunk up a
level while more than a tenth of them miss (``sram_gate_hold_share``). A
trunk that would lead too far on that level goes back to it behind pads,
LVT clock buffers of the register tree's flavour
(``sram_trunk_pad_cell``, ``BUFx4_ASAP7_75t_L``), one more each round while
it still leads too far, up to four; when they run out it goes down again
for good. The base and the compact derivative set neither and build as
before. Four trials on the same placement, judged by the hold buffers at
the end of the route stage:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers
   * - none
     - run low-power-1's route stage
     - 994
   * - a
     - hold share 0.1
     - 665
   * - b
     - hold share 0.1, lead limit 90 ps
     - same moves as a
   * - c
     - as b, trunk and pin buffers LVT
     - 658
   * - d
     - hold share 0.1, pads
     - 265

In trial d the trunks of slots 0 and 1 went back up a level behind two pads
each, and those of slots 2 and 3 one level up; the top-right path's trunk
had no level left. ``make low-power`` then rebuilt exactly trial d's
layout (same DEF and netlist). Routed, the volume SRAMs came 24 to 34 ps
ahead of their request flip-flops at FF, and no write-data bit of a volume
slot is padded any more.

.. list-table::
   :header-rows: 1

   * - Class
     - Base (closure-1)
     - low-power-1
     - low-power-2
   * - SRAM inputs
     - 233
     - 490
     - 89
   * - Scan shift inputs
     - 148
     - 26
     - 22
   * - Flip-flop data or enables
     - 105
     - 136
     - 123
   * - Other logic
     - 81
     - 348
     - 31
   * - All
     - 567
     - 1,000
     - 265

What is left: ``cin_data`` into ``u_fill.held`` (125 ends, 204 hops),
whose capture comes 35.7 ps after the port budget's reference at FF
against 21.3 ps in the base, because the fill registers sit behind the
fill gate and the gated tree is later than the mean arrival; and the
top-right path's registers into its row buffers (82 ends), whose trunk
has no level left above it.

On sign-off's parasitics the tree is within its bounds in both modes
(``make clock-tree``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Register skew (ps)
     - Bound (ps)
     - Latest register (ps)
     - SRAM pins (ps)
   * - SS
     - 33.1
     - 55
     - 389.4
     - 308.0 to 361.7
   * - TT
     - 20.1
     - 33
     - 287.2
     - 229.0 to 270.7
   * - FF
     - 15.7
     - 19
     - 230.3
     - 183.9 to 219.3

Every SRAM pin comes at least 11.0 ps before the latest register (6.0 ps in
low-power-1), and the insertion delay is 389.4 ps at SS, under the 400 ps
that the 1.0 GHz revision allows. The skew at SS rose from 30.8 to 33.1 ps
and fell at FF from 17.3 to 15.7 ps.

Sign-off
--------

``signoff run signoff/sgm_low_power.toml --record`` on the locked limits
as they now stand, power, drop and power goal included::

   PASS  slack        36 of 36 items passed, 161 s
   PASS  power        4 of 4 items passed, 413 s
   PASS  ir           2 of 2 items passed, 558 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: cell_area_um2=7740.9 wire_length_um=3.8848e+05 power_mw=94.125
            period_ns=1.0416 setup_slack_ns=0.11099 hold_slack_ns=0.001786
   SIGNOFF PASS sgm_low_power: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The power check reads ``test=workload,seed=1`` at 1.0416 ns in ``func`` at
TT, 100% of 200,532 pins annotated. The drop is 1.01% on VSS (7.05 mV) and
0.89% on VDD. Mutants: 29 of 30 caught. The own checks passed: the scan
shift through all eight chains (longest 1,820), the SLVT share (0.9%),
the four-state reset test on the patched RTL, the floorplan check, the
lockstep with the base and its planted fault, and the equivalence of the
placed netlist with the patched RTL.

.. image:: pictures/sgm_low_power_2.png
   :width: 600

Against run low-power-1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - low-power-1
     - low-power-2
   * - Setup slack, func SS
     - +51.2 ps
     - +111.0 ps
   * - Hold slack, FF, func and shift
     - +1.6 ps, +1.6 ps
     - +1.8 ps, +1.8 ps
   * - Hold slack, SS
     - +14.5 ps
     - +17.1 ps
   * - Workload power, TT
     - 94.11 mW (stand-in), 94.17 mW before recovery
     - 94.13 mW (sign-off)
   * - Static drop
     - 1.01%
     - 1.01%
   * - Placed standard cells
     - 51,388
     - 50,855
   * - SLVT share
     - 0.5%
     - 0.9%
   * - Hold buffers
     - 1,000
     - 265
   * - Cell area
     - 7,765 um2
     - 7,741 um2

Without recovery the revision draws 0.01 mW more than run low-power-1's
recovered layout, and 0.05 mW less than that layout before recovery, whose
735 more hold buffers it no longer has. Setup at SS is back over 100 ps,
so the 1.0 GHz step, which takes 41.7 ps, leaves it 69 ps.

Unchecked
---------

- The hold-share threshold of a tenth and the pad cell were tried on this
  placement alone.
- Power is an estimate on the SRAMs' typical-only views and their
  Liberty's energies.
