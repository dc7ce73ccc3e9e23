Verification
============

The block is verified against a bit-accurate reference model,
``model/sgm_model.py``, written from the specification. The generator
``tests/gen_cases.py`` drives the model with each run's beat stream and
writes the stimulus and the expected result beats into ``tests/cases/``, one
folder for each value of ``DISPARITIES``. The self-checking testbench
``tests/sgm_tb.sv`` reads ``ID`` to learn the size, loads the matching cases,
drives both streams and the register port, and checks every result beat,
register value and port rule of the interface description. A run passes
when its last line is ``BENCH PASS``.

Run ``python3 model/sgm_model.py --self-test`` to check the model on
hand-worked cases, and ``python3 tests/gen_cases.py`` to write the cases
again after a change to the model or the generator.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it shows
   * - ``traffic`` (seeds 1, 2)
     - Random traffic with random gaps on ``cin_valid`` and random
       back-pressure on ``res_ready``
   * - ``errors``
     - Event for a closed region, repeated open and close, open with all
       five slots filling, kind 3, and the error counters
   * - ``registers``
     - Reset values, read-back, read-only and unused addresses, W1C,
       ``STATUS`` and ``REGIONS``, and five accesses back to back, each
       raised in the cycle after the previous ``reg_ack``
   * - ``core_reset``
     - Core reset alone in mid-traffic, then a beat and an access offered
       in the first cycle after it ends
   * - ``reg_reset``
     - Register reset alone in mid-access, with traffic going on, then a
       request in the first cycle after it ends
   * - ``both_resets``
     - Both resets together at their minimum length from a random
       reachable state, in three orders, and a core reset in scan mode
   * - ``reset_sweep``
     - Each reset at its minimum length in each cycle of a register write
   * - ``directed``
     - Beats for one pixel back to back and with one beat between, long
       ``res_ready`` stalls in mid-row and over several rounds, P1 = P2 =
       31 with costs of 15, the diagonal edge cases, and a region opened
       again while queued and while aggregating
   * - ``workload``
     - 25 regions of 112 event beats with the next open as soon as
       ``cin_ready`` allows. Prints ``FIGURE cycles_per_region``, which
       must be 256 or less, and gives the activity for power

Every run at 24 disparities passes in about 0.5 s of simulation, and the
workload measures 256 cycles a region.

Four-state reset test
---------------------

``tests/reset_xcheck_tb.sv`` starts the block from unknown values, holds
both resets for 8 edges, and checks that ``cin_ready``, ``res_valid`` and
``reg_ack`` are never unknown afterwards, that ``res_data`` and
``reg_rdata`` are 0, and that ``cin_ready`` rises within 270 cycles. It
runs in the simulator's four-state mode. With ``logic_reset`` tied low in a
scratch copy of the reset synchronizer it failed with 1,624 unknown or
wrong outputs.

Checks on the layout
--------------------

Sign-off does not trace scan chains or count threshold flavours, so four
short checks of the project's own run after it in ``make signoff``
(``make own-checks``). Each was seen to fail on a spoiled input.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Check
     - What it holds
     - Seen to fail on
   * - ``scripts/scan_shift.py``
     - Traces every chain from ``scan_out`` to ``scan_in`` through the
       final netlist, then shifts a pattern longer than the longest chain
       through all eight chains at once at 100 MHz and checks each output
       bit and its inversion. Chains must be single-clock and the seven
       core chains within one flop of each other.
     - Two SI nets swapped (607 flops on no chain), and the scan enable
       tied low (every output bit unknown); ``make scan-shift-faults``
   * - ``scripts/vt_share.py``
     - SLVT cells at most 35% of the standard cells
     - A limit of 0.5% against the measured 1.7%
   * - ``scripts/floorplan_check.py``
     - Utilization, halos and keep-outs, pin sides and order, macro
       orientation and grid, routing layers, chain count, clocks, balance
       and ends
     - ``--inject`` with each kind of fault, for example an SRAM turned
       to S
   * - ``tests/reset_xcheck_tb.sv``
     - The four-state reset test above
     - ``logic_reset`` tied low

Mutants and coverage
--------------------

The sign-off command draws mutants of the RTL and requires the runs to
catch most of them. Two early survivors led to new tests: a register
request raised while the previous acknowledge was still high (now caught by
the back-to-back accesses) and a scan-mode reset that missed the logic (now
caught in ``both_resets``). Six survivors remain in the draw at 24
disparities, and no test can catch them, because none changes an output:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Why no output changes
   * - Enable of the fill unit's clock gate stuck at 1, at the cell's pin
       or through the reset term
     - The gate then never closes, and the unit's flip-flops are clocked
       while it is idle. They keep their values then, because the enable
       covers every cycle in which one of them changes, so only power
       changes.
   * - Reset inverted in the enable of the array's clock gate
     - The four path units hold no state that a reset must clear. Their
       valid pipelines only enable row-buffer writes, and every entry is
       written in a region's first row before it is read.
   * - Row-buffer write enable of the top path stuck at 1
     - Extra writes land on entries of idle lanes, or between rounds
       rewrite the last pixel's entry with the same value, since the
       pipeline's inputs hold.
   * - Row-buffer read enable of the top path stuck at 1
     - Extra reads are never used, and the write trails the read by five
       cycles, so an extra read never meets the write of its entry.
   * - The value of a released slot stuck at 0
     - The free state is encoded as 0.
   * - The register side's own acknowledge term in the request condition
       stuck at 1 (drawn for the 1.0 GHz configuration only)
     - In the cycle of ``reg_ack`` the synchronized acknowledge is still
       high, so it alone holds the next request off.

Coverage of lines and branches by all runs passes the sign-off bar of 90%.

Known weaknesses
----------------

* ``REGIONS`` wrapping at 65536 is not run, and only the dropped-events
  counter is run to saturation.
* The cases where the interface leaves the order free (a write to
  ``ERRORS`` while an error is counted, a ``PENALTY`` write while a region
  starts, ``CONTROL`` cleared while a beat arrives) are not exercised.
* ``STATUS`` slot fields are checked only where the choice of slot is
  fixed, and bit 17 only in mid-aggregation.
* Each run other than ``traffic`` uses one seed, so few reset positions are
  tried.
* No test shows the reset term of a clock-gate enable at work, for the
  reason given for the first mutant above.
