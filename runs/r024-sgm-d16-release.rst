16-disparity derivative: release sign-off and hand-off
======================================================

Run d16-2 signs off the layout of run d16-1 with ``--release``, now that
the derivative's locked limits hold its die-area goal of 23,850 to
23,920 um2 (commit 7bd2153). Nothing in the layout changed: the stage
stamps held, so ``make signoff-d16 SIGNOFF_FLAGS=--release`` read the same
DEF, netlist, GDS and SDC as run d16-1 and took 8 min 55 s on eight
threads.

.. code-block:: text

   PASS  goals        3 of 3 items passed
   PASS  record       16 of 16 items passed
   figures: bench_cycles_per_region=256 synth_cells=39609 die_area_um2=23885 core_area_um2=22500 ...
            power_mw=74.301 period_ns=1.0416 setup_slack_ns=0.1175 hold_slack_ns=0.001512 ...
   SIGNOFF PASS sgm_d16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The new goal reads ``die_area_um2 23885 (at least 23850)`` and ``(at most
23920)``. Every figure equals its row in ``runs/signoff.csv``, and the lock
check found 0 of 83 locked files missing or changed. Hold at FF is the
same in both modes:

.. code-block:: text

   hold/func/FF   0.001512 ns (at least 0), res_ready to u_out.res_valid$_DFFE_PP_/D
   hold/shift/FF  0.001512 ns (at least 0), res_ready to u_out.res_valid$_DFFE_PP_/D
   setup/func/SS  0.1175 ns (at least 0), u_path_t.jump_bound[0]$_DFF_P_/QN to u_path_t.path[9][5]$_DFF_P_/D
   drop/VSS       0.80971 % (at most 3), 5.67 mV at u_path_t.g_bank[1].u_sram.u_macro

``make own-checks-d16`` passed again on the same build: scan shift through
all eight chains (11,568 flip-flops, a 1,742-bit pattern), SLVT 0.7%, the
four-state reset test, floorplan and regions, equivalence of the three
netlists, the clock tree in both modes at every corner, and 116 hold
buffers, 88 on flip-flop data or enables, 24 on scan shift inputs and 4 on
logic. ``make lockstep-d16``, which the derivative's own checks now run,
passed its four seeds of 2,000,000 core cycles.

Hand-off
--------

``make handoff-d16`` wrote ``build/handoff/d16`` in 4 min 19 s. The
hand-off session reads the derivative's layout settings, so the timing
models see ``fakeram_256x64``, and it names the abstract and models after
the settings' top, so the folder holds ``quartzite_sgm_d16.lef`` (``MACRO
quartzite_sgm_d16``, ``SIZE 212.652 BY 112.32``) and
``quartzite_sgm_d16_ss.lib`` (``cell ("quartzite_sgm_d16")``) beside the
GDS, netlist, DEF, SPEF, both modes' constraints and the scan chains. The
base's names do not change. Its checks passed: the LEF against the DEF and
each model against the netlist, eight chains of 11,568 flip-flops traced
through the folder's netlist, and every bounded slack of a fresh timing
session within 3 ps of sign-off, for example:

.. code-block:: text

     func   ff     hold   figure         1.51      2.36   +0.85      2.36   +0.85
     shift  ss     hold   figure        18.62     18.65   +0.03     18.65   +0.03
   handoff_timing: passed, every bounded slack within 3 ps of sign-off

The folder's README states that the resets need no order at power-up.

Findings closed
---------------

* The reset test's log is capped. The first cap cut the simulator's output
  with ``head -c``, but the simulator kept running at full load after its
  output was cut, until its 600 s limit. The target now polls the log's
  size, stops a run that reaches 1,000,000 bytes and cuts the log to that
  size. ``make reset-xcheck-d16-fault`` ties ``logic_reset`` low in a copy
  of the synchronizer and stopped at the cap within seconds:

  .. code-block:: text

     reset-xcheck: FAILED, the log reached its cap of 1000000 bytes and the run was stopped
     reset-xcheck-d16-fault: passed, the log stopped at 1000000 bytes

* The reference's design file now lists ``fakeram_256x128``, the SRAM that
  its RTL uses, because the volume SRAM's line moved from the derivative's
  test patch to its memory patch. The derivative's patched sources are the
  same files as before.
* The CI recipe runs its bench and layout steps once over the lists of
  revisions.
* Design review row D2 names the bound volume access checker as the test
  patch's third change.

Nothing failed and nothing was waived. The SRAM views are still
typical-only, so the power and drop remain estimates.
