Releases
========

Release 1.11
------------

Release 1.11 hands off all ten configurations. Its layouts are those of
release 1.10 (run clock-tree-1), and only the hand-off changed: each
mode's constraints are now written at each corner in a session that loads
that corner alone, as sign-off times it. From a clean checkout of commit
e6ad95c with an empty build folder, ``make signoff`` with ``--release``
gives SIGNOFF PASS in all ten configurations with ``release: true`` and
every own check, and ``make handoff`` writes all ten folders, each within
the 3 ps bound of sign-off (run release-1.11,
``runs/r032-release-1.11.rst``). ``signoff/pending`` is empty again.

What changed
~~~~~~~~~~~~

* The hand-off wrote each mode's constraints from a session with SS, TT
  and FF loaded together, so each port budget counted from the register
  nearest the mean clock arrival at all three corners at once. Sign-off,
  one corner a session, takes the register nearest the mean at each
  corner. On the derivative's evened tree the two lay 3.50 ps apart at SS,
  and its two folders failed the timing comparison. Each folder now holds
  ``<top>_<mode>_<corner>.sdc`` for the functional and shift modes at SS,
  TT and FF, in place of one file a mode.
* The hand-off timing check times each mode and corner with that corner's
  file and checks the clock periods in every functional file. Given the
  three-corner constraints of release 1.10 in their place, it fails with
  the same 9 differences as release 1.10 did.
* A failed clean-up of the written constraints now stops the hand-off
  target; before, a failure in any mode but the last went unnoticed.
* The integration notes, the specification and the design review state
  the figures of the current layouts, or refer to the README's table.

What stays open
~~~~~~~~~~~~~~~

* The hand-off session's timer and sign-off's may take different
  registers as the port budgets' reference where several lie equally near
  the mean arrival. The largest difference that this leaves in a folder is
  2.22 ps (the low-power revision's setup at FF), within the 3 ps bound.
* Hold at FF is thin in the base (+0.3 ps), and setup at SS in the
  1.1 GHz revision (+5.3 ps) and the tolerance revision (+2.6 ps).
* The clock tree stage's steps and limits were read off the base's and
  the low-power revision's routed trees; the project's clock tree check,
  run on every configuration, is what judges them.
* The bench does not show that the sixth ``reg_clk`` edge of the core
  reset is needed, the crossing checks inside the design run on the RTL
  only, and the power-up fix revision's own power-up run holds the core
  reset for about 3 to 4 ``reg_clk`` edges (release 1.9).
* The open points of release 1.8 still hold, apart from its figures.

Release 1.10
------------

Release 1.10 brings every clock tree back within the specification's
bounds. The routing stage now evens the routed tree out by threshold
flavour, from the root down, and every configuration was laid out again
(run clock-tree-1, ``runs/r030-clock-tree.rst``). From a clean checkout of
commit 0bbbc58 with an empty build folder, ``make signoff`` with
``--release`` gives SIGNOFF PASS in all ten configurations with ``release:
true``, and every own check passes, the clock tree check among them; ``make
handoff`` then wrote the hand-off folders of eight configurations. The
derivative's two folders were not written: their views time the worst hold
at SS 3.50 ps off sign-off, over the 3 ps bound, and stand in
``signoff/pending`` (run release-1.10, ``runs/r031-release-1.10.rst``).

What changed
~~~~~~~~~~~~

* The tree builder balanced the tree on estimated wires. Once routed and
  extracted, its wire-heavy branches came early and the deeper gated
  branches late, by up to 28.5 ps of register skew at FF against the
  bound of 19 ps. The routing stage now moves clock buffers and gates one
  threshold flavour at a time, judged by the early arrivals at FF and the
  late ones at SS, and speeds the branches that clock SRAMs alone so that
  no SRAM pin comes after the latest register (``flow/clock_even.tcl``).
  Flavours share a footprint, so no wire moves, and the routed hold repair
  follows it.
* The low-power revisions and the derivative run the slower passes first,
  with more room at SS, because their volume request registers, behind
  SRAM gates of the fastest flavour, come last at FF and among the first
  at SS.
* The leaf-window pass that the compact derivative and the low-power
  revision used is gone; the new stage does its work.
* Register skew at FF is now 15.6 ps in the base family, 15.0 ps in the
  tolerance revision, 9.2 ps in the compact pair, 15.7 ps in the
  low-power revisions and 8.5 ps in the derivative, and the 1.1 GHz
  revision's insertion delay 348.2 ps at SS against 363.6 ps (run
  clock-tree-1).

What stays open
~~~~~~~~~~~~~~~

* The hand-off folders of the derivative and its 1.0 GHz revision were not
  written. Their views time the worst hold at SS, from ``scan_in[6]``
  into ``u_fill.c_disparity[6][3]``, at +4.48 ps against sign-off's
  +7.98 ps, 3.50 ps apart over the hand-off check's 3 ps bound. The
  hand-off constraints are written from all three corners at once, so
  each port budget counts from the register nearest the mean arrival at
  every corner, and sign-off, one corner at a time, picks another at SS
  now that the derivative's evened tree spreads its registers over 40 ps
  there. Both stand in ``signoff/pending``.
* Hold at FF is thin in the base (+0.3 ps), and setup at SS in the
  1.1 GHz revision (+5.3 ps) and the tolerance revision (+2.6 ps) (run
  clock-tree-1).
* The clock tree stage's steps and limits were read off the base's and
  the low-power revision's routed trees; the project's clock tree check,
  run on every configuration, is what judges them.
* The bench does not show that the sixth ``reg_clk`` edge of the core
  reset is needed, the crossing checks inside the design run on the RTL
  only, and the power-up fix revision's own power-up run holds the core
  reset for about 3 to 4 ``reg_clk`` edges (release 1.9).
* The open points of release 1.8 below still hold, apart from its
  figures.

Release 1.9
-----------

Release 1.9 repairs two faults at the ports that every configuration
carried, and lays all ten configurations out again from the repaired RTL
(run repair-1, ``runs/r028-rtl-repair.rst``). A beat taken three cycles
after the previous one no longer makes the next back-to-back beat wait
three cycles, and a register access cut by a short core reset is no longer
served twice nor completed while the registers behind the port are in
reset. At commit df53477, on the layouts of run repair-1, all ten
configurations pass the whole sign-off with ``--release`` and their own
checks apart from the project's clock tree check, which fails on the
rebuilt layouts of the base family, the low-power revisions and the
16-disparity derivative (run release-1.9, ``runs/r029-release-1.9.rst``). The run reused
the build that made the layouts, so it claims no rebuild from an empty
folder, and ``make handoff`` was not run for this release.

What changed
~~~~~~~~~~~~

* ``sgm_fill`` opens ``cin_ready`` in the cycle in which a kept beat is
  sure to leave at the next edge, and keeps two cycles between takes. A
  beat offered as soon as ``cin_ready`` allows is taken two cycles after
  the previous one.
* ``sgm_regs`` holds the core reset off its handshake, configuration
  registers and counters while an acknowledge is on its way and the
  register side is out of reset, as a new two-flop synchronizer of
  ``reg_rst_n`` in ``core_clk`` sees it. The register side drops its
  request at the edge that completes the access. Back-to-back register
  accesses take one ``reg_clk`` cycle more.
* ``core_rst_n`` must now stay low for 8 rising edges of ``core_clk`` and
  6 of ``reg_clk``. A write that completes at one of the first 5 rising
  edges of ``reg_clk`` after ``core_rst_n`` falls may have been served and
  then undone by the reset.
* The power-up fix revision and the derivative take the base's new
  synchronizer for their access gate. The power-up fix's spare patch
  shrinks to 14 cells on 2 rewired endpoints.
* The bench's ``directed`` run times 25 groups of beats after pauses at
  the pins, and its ``reset_sweep`` run sweeps a minimum-length core reset
  across a read and a write of ``PENALTY`` at 480 positions with checks on
  the crossing. Every core reset in the bench lasts the new minimum.
* The flow mends five faults that the new netlists met: the register
  port's synchronizer is timed as a reset synchronizer, the tolerance ECO's
  clean-up skips nets it already swept and its timing stage mends slew on
  the logic stage's wires, two ECO scripts name the flops as synthesis now
  maps them, the leaf-by-leaf scan stitching keeps each chain's head and
  every flop's output net, and a spare group counts as near its target
  only 2 um inside the reach.
* The interface description answers nine open points: which beat waits
  behind a stalling open, when ``cin_ready`` is high, the order of
  regions' first and last beats, when ``REGIONS`` counts, the rejected
  open, what ``STATUS`` [17] waits for, and when an access cut by either
  reset is acknowledged.

What stays open
~~~~~~~~~~~~~~~

* The bench does not show that the sixth ``reg_clk`` edge of the core
  reset is needed. Every run still passes with 4 or 5, and the crossing
  sweep fails only at 3. The minimum rests on the specification's
  derivation.
* The crossing checks on ``read_hold`` and on completion in reset look
  inside the design, so they run on the RTL only and not on the netlists.
* The power-up fix revision's own power-up run holds the core reset for
  about 3 to 4 ``reg_clk`` edges, under the new minimum.
* The project's clock tree check fails on the rebuilt layouts of the base,
  its three ECO revisions, the low-power revision and the 16-disparity
  derivative: the register skew at FF is 21.3 to 28.5 ps against its 19 ps
  bound, and the 1.1 GHz revision's insertion delay 378.8 ps at SS against
  363.6 ps. Only the compact derivative and its power-up fix pass. The
  failure stopped ``make signoff`` in the derivative's own checks.
* Setup at SS is thin in the tolerance revision (+0.8 ps) and the 1.1 GHz
  revision (+6.3 ps), and hold at FF in the derivative (+0.7 ps).
* ``make handoff`` was not run for this release, so no hand-off folder has
  been written or checked on the rebuilt layouts.
* The open points of release 1.8 below still hold, apart from its
  figures, which this release replaces.

Release 1.8
-----------

Release 1.8 adds a tenth configuration, the 1.0 GHz revision of the
16-disparity derivative, ``sgm_d16_ghz`` (top ``quartzite_sgm_d16``): the
base's timing ECO stage on the derivative's routed database, with its pins,
die, macros, grid and clock tree frozen. At 1000 ps the derivative already
met setup, so the stage only padded four hold ends with four buffers
(0.01% of its 43,010 cells), and sign-off passed at once (run d16-ghz-1,
``runs/r026-sgm-d16-ghz.rst``). From a clean checkout of 1edceb1 beside the
locked limits, all ten configurations pass the whole sign-off with
``--release`` and every own check, and ``make handoff`` writes the ten
folders (run release-1.8, ``runs/r027-release-1.8.rst``). On eight threads
``make signoff`` took 2 hours 40 minutes from the clean checkout, and
``make handoff`` 1 hour 1 minute more. The nine layouts of release 1.7 are
rebuilt byte for byte.

What changed
~~~~~~~~~~~~

* ``signoff/sgm_d16_ghz.toml`` signs the new revision off against the
  locked ``signoff/sgm_d16.limits.toml``, with ``core_clk`` at 1.0 ns in
  ``func``, a period goal of at most 1.0 ns, a [frozen] table against the
  derivative's routed DEF, and power on the workload run at 1.0 ns. The
  lock did not change, and ``signoff/pending`` is still empty.
* ``make d16-ghz`` runs ``eco/sgm_d16_ghz.tcl`` into ``build/d16_eco``.
  ``make signoff`` signs the revision off after the derivative and runs its
  own checks: changed cells, equivalence with the derivative's patched
  RTL, scan shift, vt share, floorplan and regions, the clock tree at the
  400 ps insertion bound, and hold buffers. ``make handoff`` writes
  ``build/handoff/d16_ghz`` under the top ``quartzite_sgm_d16``.
* Setup at SS is +75.9 ps (about +77 ps expected), hold at FF +1.8 ps in
  both modes, the insertion delay 320.6 ps at SS, and the workload power
  75.98 mW (about 76 mW expected).
* The derivative's lockstep names its first copy the reference in every
  message, where it said "the base" (``scripts/lockstep.py
  --reference-name``, passed to the bench as ``+reference_name``).
* A four-state reset run stopped at its log's cap ends its log with the
  target's own verdict line, which gives the cap and that the run was
  stopped, and prints it. ``make reset-xcheck-d16-fault`` checks that line
  and shows it in CI.
* The integration notes give which revision of the derivative runs at
  which core clock, and that both share pins, die, macros, tree and the
  resets' rule.

What stays open
~~~~~~~~~~~~~~~

* The SRAM views are typical-only in every configuration, so figures on
  paths that touch the SRAMs, and power and drop, are estimates.
* The derivative's lockstep reference shares the low-power, power-up fix
  and top patches with it, so a fault in those shows in neither copy. The
  1.0 GHz revision shares the derivative's RTL and so its lockstep.
* The volume access checks watch the derivative's SRAMs only.
* The four-state reset test does not see unknown row-buffer contents. A
  run stopped at the log's cap now ends with the target's verdict, but
  still without the testbench's count of unknown outputs.
* Sign-off's control mutant 95 survives in both revisions of the
  derivative as in the base. It replaces the free state's code with the
  same value.
* The hold margins at FF stay small: +1.8 ps in the 1.0 GHz derivative, on
  ``cin_data`` into the fill unit's held registers, and +1.5 ps in the
  derivative.
* The open points of release 1.6 below still hold.

Release 1.7
-----------

Release 1.7 adds a ninth configuration, the 16-disparity derivative
``sgm_d16`` (top ``quartzite_sgm_d16``): the low-power revision with the
power-up fix at ``DISPARITIES`` = 16, on one ``fakeram_256x64`` a volume
slot and two row buffers a path, in a die of 212.652 by 112.320 um. Its
RTL is one patch series on a copy of the frozen sources, and its layout is
that of its first full pass (run d16-1, ``runs/r023-sgm-d16.rst``), signed
off with ``--release`` once its locked limits held its die-area goal (run
d16-2, ``runs/r024-sgm-d16-release.rst``). From a clean checkout of
d79db26 beside the locked limits, all nine configurations pass the
whole sign-off with ``--release`` and every own check, and ``make handoff``
writes the nine folders (run release-1.7, ``runs/r025-release-1.7.rst``).
On eight threads ``make signoff`` took 2 hours 36 minutes from the clean
checkout, and ``make handoff`` 46 minutes more. The eight released
layouts are those of release 1.6, byte for byte.

What changed
~~~~~~~~~~~~

* ``signoff/sgm_d16.limits.toml`` is the locked file as it now stands,
  with ``die_area_um2`` from 23,850 to 23,920 um2. The derivative's die is
  23,885 um2. ``signoff/pending`` is still empty.
* ``make signoff`` signs off the derivative after the other eight and runs
  its own checks, and ``make handoff`` writes ``build/handoff/d16``. The
  hand-off session reads a derivative's layout settings and names the
  abstract and timing models after the settings' top, so the folder's
  views are ``quartzite_sgm_d16.*`` and can sit in one library beside
  ``quartzite_sgm``. The base's folders keep their names.
* The derivative's own checks run its lockstep with its reference too, so
  that the release run covers design review D1.
* The four-state reset test stops a run whose log reaches 1,000,000 bytes
  and fails it. ``make reset-xcheck-d16-fault``, in CI, ties
  ``logic_reset`` low and must stop at the cap, where such a run had
  written 11 GB before.
* The derivative's design-file line for its volume SRAM moved from its
  test patch to its memory patch, so the lockstep reference's design file
  lists the ``fakeram_256x128`` that its RTL uses.
* The CI recipe runs its bench and layout steps once over the lists of
  revisions, with the same steps and checks.
* The README gives one row per configuration. The full table of targets
  and the make targets are below, in sections Targets by configuration and
  Make targets.

What stays open
~~~~~~~~~~~~~~~

* The SRAM views are typical-only in every configuration, so figures on
  paths that touch the SRAMs, and power and drop, are estimates. The
  derivative draws 74.3 mW on the workload.
* The derivative's lockstep reference shares the low-power, power-up fix
  and top patches with it, so a fault in those shows in neither copy. The
  power-up fix's own tests and the locked testbench cover them.
* The volume access checks watch the derivative's SRAMs only. The released
  configurations keep their sign-off as released.
* The four-state reset test does not see unknown row-buffer contents, and
  a run stopped at the log's cap prints no verdict line of the testbench.
* Sign-off's control mutant 95 survives in the derivative as in the base.
  It replaces the free state's code with the same value.
* The derivative's worst hold end at FF, ``res_ready`` into
  ``u_out.res_valid``, has 1.5 ps in both modes, and 62 of its 80 padded
  ends are ``cin_data`` into the fill unit's held registers, as in the
  low-power revision.
* The open points of release 1.6 below still hold.

Release 1.6
-----------

Release 1.6 signs the low-power revision off with ``--release`` and adds
an eighth configuration, its 1.0 GHz revision ``sgm_low_power_ghz``. The
locked limits of the low-power revision now leave the power run to the
bench's workload run, so the revision's power, drop and power goal are
sign-off's own again (design review L6). From a clean checkout of b19d013
beside the locked limits, all eight configurations pass the whole sign-off
with ``--release`` and every own check, and ``make handoff`` wrote the
eight folders once every sign-off had ended, all from that one commit (run
release-1.6, ``runs/r022-release-1.6.rst``).
On eight threads ``make signoff`` took about 2 hours 20 minutes from the
clean checkout, and ``make handoff`` about 45 minutes more. The own checks
cover the scan shift through all eight chains, the four-state reset test,
the ``REGIONS`` wrap, the floorplan, spare and scan targets, the SLVT
share, each ECO's changed cells and equivalence, the fix's mask layers, the
lockstep of the low-power revision with the base, and the clock tree.

What changed
~~~~~~~~~~~~

* ``signoff/sgm_low_power.limits.toml`` is the locked file as it now
  stands. The stand-in target ``make power-low-power``, its copy of the
  limits and the three ``sgm_low_power:`` rows of ``signoff/pending`` are
  gone; ``signoff/pending`` is empty.
* The low-power revision has no power recovery stage: run low-power-1's
  stage changed 3,779 cells for 0.06 mW and took the worst setup end at SS
  to 51.1 ps. Laid out again without it (run low-power-2,
  ``runs/r020-sgm-low-power-2.rst``), the revision has +111.0 ps of setup
  at SS, +1.8 ps of hold at FF and 94.1 mW on the workload, with
  50,855 cells.
* The revision's hold buffers fell from 1,000 to 265 (the base has 567).
  ``make hold-cause`` showed that the volume slots' write data took most of
  them, because the window had moved the trunks of slots 0 and 1 down to
  where their SRAMs trailed the request flip-flops that feed them at FF.
  Each SRAM gate's trunk now also moves up while a tenth of its SRAMs'
  inputs miss hold, behind LVT pads where the level above leads too far.
  The base and the derivative set none of it and rebuild as before.
* ``sgm_low_power_ghz`` (``signoff/sgm_low_power_ghz.toml``,
  ``make low-power-ghz``, run low-power-ghz-2,
  ``runs/r021-sgm-low-power-ghz.rst``) is the base's timing ECO stage on the
  revision's routed layout. At 1.0 ns the revision already met setup by
  68.7 ps at SS on the flow's timing, so nothing needed repair for setup;
  the stage padded the 11 hold ends under its 3 ps margin with 12 buffers,
  0.02% of the revision's cells. Its workload power at 1.0 GHz is
  96.35 mW against about 96.4 mW expected.
* The timing ECO stage now checks slew and load on its routed wires. The
  first 1.0 GHz low-power layout (run low-power-ghz-1) failed sign-off's
  slew limit at one new hold buffer, 41 um from its row buffer's pin
  (332 ps against 320 at SS). The stage moves such a driver, where the ECO
  added or changed it, to the next faster flavour of its footprint, which
  keeps its place and wires, and stops if a limit is still missed. The
  base's three ECOs rebuild to the same layouts.
* ``make signoff`` signs off eight configurations and ``make handoff``
  writes ``build/handoff/low_power_ghz`` as well.

What stays open
~~~~~~~~~~~~~~~

* No sign-off item is pending, and ``signoff/pending`` is empty.
* ``hold5469``, one of the 1.0 GHz low-power revision's new hold buffers,
  is 6 ps under the slew limit at SS. The ECO stage's check acts only on a
  miss.
* The SRAM trunks' hold share of a tenth and the pad cell were tried on
  one placement of the low-power revision.
* The row buffers' read clock carries the write edges too, and row 7 is
  written, because the locked SRAM model checks the write port at the read
  clock's edges (L5). That costs about 0.9 mW of the read clock's saving.
* Both low-power revisions keep the power-up order rule (L4), as the base
  does; only the power-up fix revision is free of it.
* The low-power revision's remaining hold buffers sit mostly on
  ``cin_data`` into the fill unit's held registers, which its gated tree
  clocks 36 ps after the port budget's reference at FF (21 ps in the
  base), and on the top-right path's row-buffer inputs, whose trunk has no
  level left above it.
* The lockstep bench's register tasks repeat blocks of the locked
  testbench, and ``scripts/hold_cause.tcl`` reads its settings as
  ``scripts/clock_tree.tcl`` does, in lines of the same shape.
* The open points of release 1.4 below still hold.

Release 1.5
-----------

Release 1.5 adds a seventh configuration, the low-power revision
``sgm_low_power``: the base's function at the ports in every cycle, with
the base's die, pins, macros, grid and register map, laid out afresh from
its own synthesis with gated SRAM and flip-flop clocks and a power
recovery stage after routing (run low-power-1,
``runs/r018-sgm-low-power.rst``). Its workload power is 94.1 mW against
the base's 111.8 mW. The six earlier configurations are unchanged and
rebuild to the same layouts. From a clean checkout of 43e51dc beside the
locked limits, the six pass the whole sign-off with ``--release`` and every
own check, and the low-power revision passes every check but the three
that its pending rows hold open, and every own check (run release-1.5,
``runs/r019-release-1.5.rst``). The run stopped once on a broken line of
the Makefile, mended in 7c0741e, and its last steps ran from that commit.

What changed
~~~~~~~~~~~~

* The revision's RTL is ``flow/low_power/sgm_low_power_rtl.patch`` on a
  copy of the frozen sources. It gates each volume slot's clock, each
  row-buffer path's read and write clocks, the WTA's drain buffer, drain
  stages and the output stage, and holds the SRAMs' addresses and write
  data between accesses (specification, section Low-power revision).
* The flow takes an SRAM clock gate off the tree while it is built, hangs
  it beside its SRAM on a trunk that moves along its branch until the SRAM
  sits in its window, repeats long trunks, and evens out the leaves in up
  to three passes. These steps act only where a revision's settings ask
  for them; the base and the derivative rebuild byte for byte.
* ``flow/low_power/recover.tcl`` moves cells to a slower flavour or a
  smaller drive where paths keep 50 ps of setup at SS and 1 ps of hold at
  FF, undoes what fails, pads hold that no change answers for, and runs the
  clock-tree check again.
* ``make lockstep`` runs the base and the revision side by side on random
  traffic and compares every port in every cycle; ``make lockstep-fault``
  must fail on a planted difference. ``scripts/power_breakdown.py`` breaks
  a sign-off run's power down by group, unit, macro pin kind and gate.
* ``make signoff`` signs off seven configurations and ``make handoff``
  writes ``build/handoff/low_power``. Each hand-off README now states
  whether its revision needs the power-up order of the resets. CI adds the
  revision's bench, a short lockstep with its planted fault, and its flow
  through placement with the early sign-off and the floorplan check.

What stays open
~~~~~~~~~~~~~~~

* The revision's sign-off is OPEN: the power check, the drop and the power
  goal stand in ``signoff/pending``, because the locked limits name the
  power run ``workload``, which sign-off refuses as neither a run of the
  bench nor plusargs (design review L6). ``make power-low-power`` measures
  them with sign-off's own checks from a copy of the limits that names the
  run in full. With ``--release`` the revision cannot pass while the rows
  stand.
* The row buffers' read clock carries the write edges too, and row 7 is
  written, because the locked SRAM model checks the write port at the read
  clock's edges (L5). That costs about 0.9 mW of the read clock's saving.
* Power recovery saved 0.06 mW on the workload. The workload's standard
  cells leak 0.01 mW at TT, so the stage mostly keeps the 1.0 GHz margin
  while it changes 3,779 cells.
* The release ran from two commits, 43e51dc and 7c0741e, which differ in
  one recipe line of the Makefile, and not from one.
* The revision keeps the power-up order rule (L4), as the base does.
* The revision's hold buffers are 1,000 against the base's 567, most on
  SRAM inputs and logic, because its SRAM branches pass a gate.
* The recovery stage's routing loop and the lockstep bench's register
  tasks repeat blocks of the route stage and of the locked testbench.
* The open points of release 1.4 below still hold.

Release 1.4
-----------

Release 1.4 replaces the compact derivative's layout with one that
carries spare cells and scan chains ordered by clock leaf (run
compact-s13, ``runs/r015-sgm-compact-spares.rst``), and adds a sixth
configuration, the power-up fix revision ``sgm_compact_reset``: a
metal-only ECO of that layout that makes the core ignore register requests
while ``reg_rst_n`` is low, so that the resets need no order at power-up
(design review finding P1, with H1 to H5), and reads revision 0x03 in
``ID`` (run reset-1, ``runs/r016-sgm-compact-reset.rst``). The base,
1.0 GHz, 1.1 GHz and check-tolerance revisions are unchanged and rebuild
to the same layouts. All six configurations pass the whole sign-off with
``--release``, the lock check among it, and the project's own checks,
from a clean checkout of the release commit af564e0 (run release-1.4,
``runs/r017-release-1.4.rst``).

What changed
~~~~~~~~~~~~

* The derivative's layout: 61 spare groups (870 cells) on a 20 um grid,
  counted in the region budget, with two groups beside the register
  port's handshake and each reset synchronizer; spare flip-flops on
  ungated ``core_clk`` leaves or, in the west strip, on ``reg_clk``, and on
  their clock's chains. Chains are stitched again leaf by leaf once the
  tree stands. Its SRAM clock branches were set again for the new tree.
  Hold buffers fell from 1,171 to 268, 18 of them on scan shift inputs,
  FF hold from +0.2 to +1.7 ps, and setup at SS rose from +89.2 to
  +145.6 ps. Its outline, macros, pins, grid, region budget, clocks, modes,
  constraints and targets are release 1.3's.
* The fix revision's RTL, model and tests are patches in ``eco/``. Its ECO
  stage (``eco/sgm_compact_reset.tcl``, ``_route.tcl``, ``_views.tcl``)
  checks its spare patch against the changed cones, maps it onto the
  nearest spares, routes the 34 changed nets with every other net held,
  and splices them into the derivative's layout. No cell is added,
  removed, resized or moved; M2, V1, V2, M3, V3 and M4 change, and M1,
  the layers under it and those from V4 up are held (``make mask-layers``,
  which fails on a planted M1 change).
* ``signoff/sgm_compact_reset.toml`` includes the derivative's locked
  limits and freezes ports, pins, pin order, outline, clock tree,
  placement, base layers and the layers from V4 up against the derivative.
* ``make signoff`` signs off six configurations; ``make handoff`` writes
  ``build/handoff/compact_reset`` with the ECO's scripts, spare list,
  changed nets and mask layers. CI adds the fix revision's bench on its
  patched sources, and the derivative's floorplan check now covers the
  spares.
* The interface description states the revision's reset behaviour, and
  the integration notes which revisions need the power-up order (every
  one but the fix revision).

What stays open
~~~~~~~~~~~~~~~

* The power-up order rule still applies to the base, 1.0 GHz, 1.1 GHz and
  check-tolerance revisions and the compact derivative; only the fix
  revision is free of it.
* Sign-off's held layers leave out M1, because a layer there holds its vias
  too and each spare connection needs a V1 cut; the M1 mask is held by the
  project's GDS comparison alone.
* The derivative's FF register skew is 18.0 ps against its 19 ps bound.
  The tree builder's result moved with every change of the placement, and
  the SRAM taps of four row buffers are set by name for this placement.
* The spares are 1.6% of the derivative's cells, more than the plan's
  estimate, and 15 groups in the east of the array region have no
  flip-flops, since no ungated register lies within 10 um of them.
* The fix revision's own equivalence check runs without synthesis hints,
  because with the patched synthesis's hints it could not relate the
  registers (inconclusive, no difference found).
* The ECO stage has no hold repair: this fix needed none, and a miss
  would be left to sign-off. Its scripts repeat a few blocks of the
  check-tolerance ECO (instance lookup, the views and their checks).
* The open points of release 1.3 below still hold, but for those of the
  derivative's layout, which this release replaces.

Release 1.3
-----------

Release 1.3 adds the compact derivative, ``sgm_compact``: the base's
synthesized netlist (revision 0x01, unchanged function) laid out again at
960 MHz in a 233.334 by 120.960 um die, 28,224 um2, 81% of the base's, at
66.2% utilization, with the base's ports, pin order, edges, pin layers,
clocks, modes, constraints and targets. The base, 1.0 GHz, 1.1 GHz and
check-tolerance revisions are unchanged and rebuild to the same layouts.
All five configurations pass the whole sign-off with ``--release``, the
lock check among it beside the present set of locked limits, and the
project's own checks, from a clean checkout of the release commit
d159635, which stayed at that commit from start to end (run release-1.3,
``runs/r014-release-1.3.rst``).

What changed
~~~~~~~~~~~~

* The derivative's settings, ``flow/compact/settings.tcl``, are read after
  the base's and state only what differs: the outline, fixed by hand, the
  region plan, the channel density and the clock-leaf window, each with its
  reason. ``make compact`` builds it in ``build/compact`` with the shared
  flow scripts.
* The floorplan stage budgets five regions (north band, west strip, volume
  channels, the strip under the volume row, the array region) and stops on
  one planned over the placement density. With the base's plan the array
  region came to 0.718 (design review finding K1). The derivative plans the
  left-right path under the volume row and its channels at the placement
  density: 0.607 at most (``runs/r013-sgm-compact.rst``).
  ``make compact-region-fault`` sees the stage stop on a planted over-full
  region, in CI.
* Two clock-tree steps: a register left alone on a leaf below a buffer of
  its own joins its nearest leaf, and with a window set the routed leaves
  outside it take a faster or slower buffer flavour. The derivative's FF
  register skew is 16.4 ps against the 19 ps bound (finding K3). Neither
  step changes the base's layout.
* The floorplan check takes a derivative's settings, utilization and
  aspect, and reports every region's planned and placed density.
* ``make signoff`` signs off five configurations, ``make handoff`` writes
  ``build/handoff/compact``, ``make clock-tree`` and ``make hold-buffers``
  include the derivative, and CI runs its region fault, its flow through
  placement, its early sign-off and its floorplan check.
* The project holds a copy of ``signoff/sgm_compact.limits.toml``, which
  landed first with the configuration that includes it (finding K4), and
  the testbench, its model and the SRAM models, locked again, equal the
  project's files unchanged. Release 1.2 was signed off beside the earlier
  set of locked limits, as its section says.
* The README gives the base's placed cells as run closure-1 does, 52,729.

What stays open
~~~~~~~~~~~~~~~

* The derivative's hold at FF is +0.2 ps (the base's +1.4 ps), on a
  row-buffer write-data input padded to the flow's routed margin of 2 ps,
  which sign-off reads lower.
* Its hold buffers doubled against the base's, 1,171 against 567, most of
  the growth on scan shift inputs (513 against 148): neighbouring clock
  leaves differ more at FF along the chains, partly through the leaf
  flavours, and the chains are stitched by location, not by leaf.
* Its global route left two gcell edges one track over in the north band,
  where the fill unit meets the ``cin_*`` pins; detailed routing closed
  them with no violation. The winner-take-all unit spreads into the
  band's east half, past the region plan.
* Its SS register skew is 26.2 ps (bound 55 ps), its SS insertion delay
  370.8 ps (bound 416.6 ps), and its setup slack at SS +89.2 ps, against
  the base's 22.4 ps, 355.3 ps and +113.1 ps. A chip tree balanced to the
  base must be balanced again for it.
* The open points of release 1.2 below still hold.

Release 1.2
-----------

Release 1.2 adds a fourth revision, ``sgm_tolerance``, in which the
tolerance of the left-right check is the field T of a new register,
``CHECK`` at 0x20, and ``ID`` reads revision 0x02. It is a functional ECO
on the routed database of the 960 MHz base and runs at 960 MHz, with the
base's pins, pin order, outline, power grid and clock tree, two new
flip-flops on that tree aside. The base, 1.0 GHz and 1.1 GHz revisions are
unchanged and rebuild to the same layouts. All four revisions pass the
whole sign-off with ``--release``, the lock check among it, and the
project's own checks, from a clean checkout of the release commit fc4b7fd
beside the locked limits (run release-1.2, ``runs/r012-release-1.2.rst``).

Release 1.2 was signed off beside the locked limits as they stood then,
before the compact derivative's limits (``signoff/sgm_compact.limits.toml``)
joined them. The lock check compares every locked file with the project's
copy, so its verdicts of release 1.2 hold for that earlier set of limits;
the next release signs off every configuration again beside the present
set.

What changed
~~~~~~~~~~~~

* The revision's RTL, model and tests are patches in ``eco/`` that make
  applies to a copy of the frozen sources. The patched RTL is synthesized
  with the base's script, ``scripts/eco_cones.py`` finds the 14 register
  inputs whose next state changed, and the logic stage
  ``eco/sgm_tolerance.tcl`` adds 381 cells and removes 332 on the routed
  base, hangs the two new flip-flops on an ungated clock leaf and stitches
  each into its own chain. The timing steps of the timing ECOs then close
  it, with 1,214 standard cells changed in all, 2.30% (run tolerance-1,
  ``runs/r011-sgm-tolerance.rst``).
* The testbench gains the array clock check, which catches the mutant of
  the array clock gate's reset term that survived release 1.1, and steps
  time in femtoseconds. The 1.1 GHz revision's workload now runs at
  909.1 ps, and its power is recorded again (121.97 mW against 121.88 in
  run tolerance-1, 122.07 mW in run release-1.2 with the power-up order
  below).
* At power-up ``core_rst_n`` must stay low until ``reg_rst_n`` has been low
  for 5 ``reg_clk`` edges. Sign-off's gate-level check found that a core
  released earlier can serve a request that power-up left high, in every
  revision (design review finding P1). The testbench follows the order.
* ``make signoff`` signs off the four revisions, ``make handoff`` writes
  ``build/handoff/tolerance`` with the patches, both ECO stages, the
  changed cones and the change lists, and CI runs the revision's bench.

What stays open
~~~~~~~~~~~~~~~

* The power-up order above is a rule for the chip, not a fix. A later
  revision of the RTL could make the core ignore a request until it has
  seen it low once.
* The tolerance revision's FF skew is 18.6 ps against the 19 ps bound, and
  its hold at FF is +2.2 ps.
* In the revision's ``registers`` run, the all-ones write to 0x20 of the
  base's cases sends 0xFFFF_FFFD, so that the base's expectations hold.
* The open points of releases 1.0 and 1.1 below still hold, except the
  910 ps workload and the surviving array clock mutant.

Release 1.1
-----------

Release 1.1 adds a third revision, ``sgm_1100``, which runs ``core_clk`` at
1.1 GHz (909.1 ps). It is a timing ECO on the routed database of the
960 MHz base, made by the same ECO stage as the 1.0 GHz revision, with the
base's function, macros, pins, outline, power grid and clock tree. All
three revisions pass the whole sign-off with ``--release``, the lock check
among it, and the project's own checks, from a clean checkout of the
release commit a786ae9 beside the locked limits (run release-1.1,
``runs/r010-release-1.1.rst``).

What changed
~~~~~~~~~~~~

* ``eco/timing_eco.tcl`` holds the ECO steps. ``eco/ghz.tcl`` and
  ``eco/sgm_1100.tcl`` give each revision's period and file names and run
  it. The 1.0 GHz revision rebuilds with it to the same layout, byte for
  byte, and keeps its figures.
* Ahead of the router's path-by-path repair, the ECO now swaps the
  threshold flavour of the cells that the most missing setup ends share.
  At 909.1 ps the base missed setup at 15 ends, by 26.0 ps at worst; 23
  swapped cells (21 LVT, 2 SLVT) and 67 hold buffers closed it, 0.17% of
  the standard cells (run eco1100-1,
  ``runs/r009-sgm-1100.rst``).
* ``make signoff`` builds and signs off the three revisions, and ``make
  handoff`` writes ``build/handoff/1100`` beside the other two folders,
  with the ECO scripts and the change list.
* The testbench, its cases, the reference model and the SRAM simulation
  models are those of release 1.0, unchanged.

What stays open
~~~~~~~~~~~~~~~

* The 1.1 GHz revision meets setup at SS by 5.6 ps. Paths that touch the
  SRAMs are estimates from typical-only views, and the margin left for
  slower SRAM views is small.
* Its power figure comes from a workload that runs the core clock at
  910 ps, because the bench steps time in whole picoseconds: 0.1% low.
* Hold at FF stays thin by design (+2.4 ps).
* The known limits of release 1.0 below still hold for every revision.

Release 1.0
-----------

Release 1.0 of Quartzite-SGM delivers two revisions of one hard block on
ASAP7, built from the same RTL and floorplan. The base revision is signed
off at 960 MHz at SS, and the 1.0 GHz revision is a timing ECO on its routed
database that only adds hold buffers. Both pass the whole sign-off with
``--release`` and the project's own checks, from a clean checkout of the
release commit (run release-1, recorded in ``runs/``). It closed the SRAM
check derate, extraction that matches sign-off's, the clock tree's own
check and the hold buffers (run closure-1, ``runs/r007-closure.rst``), the
hand-off folders and the testbench's listed gaps.

Deliverables
~~~~~~~~~~~~

``make handoff`` writes one folder for each revision, ``build/handoff/base``
and ``build/handoff/ghz``. Each holds:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - ``quartzite_sgm.gds``
     - Layout with the cells' layouts merged, SRAMs as black boxes
   * - ``quartzite_sgm.lef``
     - Abstract with the pins and the obstructions of each layer
   * - ``quartzite_sgm_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, each written in a session of its own corner
   * - ``quartzite_sgm.v``, ``quartzite_sgm.def``
     - Final netlist with scan chains, and the routed layout
   * - ``quartzite_sgm.spef``
     - Sign-off's extraction, which serves every corner (the kit has one
       set of extraction rules)
   * - ``quartzite_sgm_func.sdc``, ``quartzite_sgm_shift.sdc``
     - Constraints by mode with every budget resolved into numbers
   * - ``scan_chains.txt``
     - Chain, clock, position, flip-flop and inversion of every chain bit
   * - ``signoff/``
     - Sign-off's verdict and check summary, its report.json, and the output
       of the project's own checks
   * - ``eco/``
     - The 1.0 GHz folder only: the ECO script and its change list
   * - ``checks/``
     - The hand-off's own checks: LEF against DEF, Liberty against netlist,
       the scan chains, and a fresh timing session against sign-off
   * - ``manifest.tsv``, ``README.rst``
     - Checksum, size, commit and sign-off run of every file, and what each
       file is

How to connect and time the block is in the integration notes.

Known limits
~~~~~~~~~~~~

* Both SRAM types have typical views only. Timing, power and drop figures
  that touch them are estimates, with 10% on their delays and checks.
* The shift mode needs Liberty without the kit's clock-gate arc conditions
  to time the registers behind the two clock gates, as the folders' README
  explains. With the kit's files unchanged, those registers go untimed in
  that mode.
* The clock tree is built for 20 ps of register skew and gives 22.4 ps at
  SS (18.9 at TT, 18.3 at FF), within the bound of 55 ps that the hold
  budget sets at SS.
* Hold at FF is thin by design: the routed stage pads every end to 2 ps on
  sign-off's own extraction, and sign-off reads +1.4 ps (base) and +2.0 ps
  (1.0 GHz).
* One mutant survives that no check can catch, the reset term of the
  array clock gate's enable inverted, because no state, port or rule-bound
  SRAM pin changes. Another, a released slot's value stuck at 0, is
  equivalent. The verification page lists them with the testbench's other
  gaps.

Targets by configuration
------------------------

The table gives each target with its limit, the figure measured and the
run that made it, as they stood at release 1.8. Release 1.9 built every
layout again, and the README's table and ``runs/r029-release-1.9.rst``
give its setup, hold, cells, SLVT share, power and drop. Figures on
paths that touch the SRAMs, and the power and drop, rest on the SRAMs'
typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - Core clock, base revision
     - 1041.6 ps at SS, both modes, SS and FF
     - setup +113.1 ps, hold +1.4 ps (FF)
     - closure-1, d267c8f
   * - Core clock after the ECO
     - 1000 ps at SS
     - setup +71.5 ps, hold +2.0 ps (FF)
     - eco-2, d267c8f
   * - Core clock after the 1.1 GHz ECO
     - 909.1 ps at SS
     - setup +5.6 ps, hold +2.4 ps (FF)
     - eco1100-1, bb5f388
   * - Throughput
     - 256 cycles a region
     - 256
     - bench ``workload``, closure-1, d267c8f
   * - Utilization
     - about 52%
     - 53.2% routed
     - closure-1, d267c8f
   * - Outline
     - 34,800 to 34,900 um2, about 2:1
     - 260.334 x 133.920 um die, 34,864 um2
     - closure-1, d267c8f
   * - Placed cells
     - about 50,000
     - 52,729
     - closure-1, d267c8f
   * - SLVT share
     - at most 35% of cells
     - 0.8%
     - closure-1, d267c8f
   * - Static IR drop
     - 3% a rail
     - 1.07% (estimate: typical-only SRAM views)
     - closure-1, d267c8f
   * - Clock skew (registers)
     - 55, 33 and 19 ps at SS, TT and FF
     - 22.4, 18.9 and 18.3 ps
     - closure-1, d267c8f
   * - Clock insertion delay
     - 40% of the period (416.6 ps at 960 MHz, 363.6 ps at 1.1 GHz)
     - 355.3 ps at SS
     - closure-1, d267c8f; eco1100-1, bb5f388
   * - Routing layers
     - signals on M1 to M7
     - signals on M2 to M7 (none on M1); power grid on M1, M2 and M5 to M9
     - closure-1, d267c8f
   * - ECO changed cells, 1.0 GHz
     - under 3%
     - 66 cells added, 0.13%
     - eco-2, d267c8f
   * - ECO changed cells, 1.1 GHz
     - under 3%
     - 67 cells added and 23 swapped to a faster flavour, 0.17%
     - eco1100-1, bb5f388
   * - SLVT share, 1.1 GHz
     - at most 35% of cells
     - 0.8%
     - eco1100-1, bb5f388
   * - Core clock, check-tolerance revision
     - 1041.6 ps at SS
     - setup +34.7 ps, hold +2.2 ps (FF)
     - tolerance-1, fc4b7fd
   * - ECO changed cells, check-tolerance revision
     - under 3%
     - 704 added, 332 removed, 32 resized, 145 swapped to a faster
       flavour, 16 moved: 1,214 cells, 2.30%
     - tolerance-1, fc4b7fd
   * - SLVT share, check-tolerance revision
     - at most 35% of cells
     - 1.2%
     - tolerance-1, fc4b7fd
   * - Static IR drop, check-tolerance revision
     - 3% a rail
     - 1.07% (estimate)
     - tolerance-1, fc4b7fd
   * - Static IR drop, 1.1 GHz
     - 3% a rail
     - 1.16% (estimate)
     - eco1100-1, bb5f388
   * - Core clock, compact derivative
     - 1041.6 ps at SS, both modes, SS and FF
     - setup +145.6 ps, hold +1.7 ps (FF)
     - compact-s13, b9bfb26
   * - Outline, compact derivative
     - 28,000 to 28,400 um2, about 2:1
     - 233.334 x 120.960 um die, 28,224 um2, 1.929:1
     - compact-s13, b9bfb26
   * - Utilization, compact derivative
     - about 65%
     - 66.5% routed; every region planned at or under 0.62
     - compact-s13, b9bfb26
   * - Placed cells, compact derivative
     - about 50,000
     - 53,687, of which 870 spare cells in 61 groups
     - compact-s13, b9bfb26
   * - Spare groups, compact derivative
     - at least two in each region, two within 10 um of each target
     - 11, 6, 13, 5 and 26 by region; two beside each target
     - compact-s13, b9bfb26
   * - Clock skew, compact derivative
     - 55, 33 and 19 ps at SS, TT and FF
     - 16.9, 14.7 and 18.0 ps
     - compact-s13, b9bfb26
   * - Clock insertion delay, compact derivative
     - 40% of the period (416.6 ps)
     - 348.3 ps at SS
     - compact-s13, b9bfb26
   * - SLVT share, compact derivative
     - at most 35% of cells
     - 2.2%
     - compact-s13, b9bfb26
   * - Static IR drop, compact derivative
     - 3% a rail
     - 1.15% (estimate)
     - compact-s13, b9bfb26
   * - Power on the bench's workload, base and compact derivative
     - none (the base's 111.8 mW is the low-power revision's reference)
     - 111.8 mW and 112.5 mW (estimates)
     - closure-1, d267c8f; compact-s13, b9bfb26
   * - Core clock, low-power revision
     - 1041.6 ps at SS, both modes, SS and FF
     - setup +111.0 ps, hold +1.8 ps (FF)
     - low-power-2, f7ee71c
   * - Power on the bench's workload, low-power revision
     - at most 100.0 mW
     - 94.1 mW against the base's 111.8 mW (estimate)
     - low-power-2, f7ee71c
   * - Clock skew, low-power revision
     - 55, 33 and 19 ps at SS, TT and FF; SRAM pins no later than the
       latest register
     - 33.1, 20.1 and 15.7 ps; every SRAM pin 11.0 ps or more before the latest register
     - low-power-2, f7ee71c
   * - Hold buffers, low-power revision
     - none; the cause found in the paths and fixed in the tree
     - 265 (base 567; 1,000 in run low-power-1)
     - low-power-2, f7ee71c
   * - Placed cells and SLVT share, low-power revision
     - about 50,000; at most 35% SLVT
     - 50,855; 0.9%
     - low-power-2, f7ee71c
   * - Static IR drop, low-power revision
     - 3% a rail
     - 1.01% (estimate)
     - low-power-2, f7ee71c
   * - Core clock, 1.0 GHz low-power revision
     - 1000 ps at SS
     - setup +69.4 ps, hold +1.7 ps (FF)
     - low-power-ghz-2, 94b441f
   * - ECO changed cells, 1.0 GHz low-power revision
     - under 3%
     - 12 cells added, 0.02%
     - low-power-ghz-2, 94b441f
   * - Power on the bench's workload at 1.0 GHz, low-power revision
     - at most 100.0 mW
     - 96.35 mW (about 96.4 mW expected; estimate)
     - low-power-ghz-2, 94b441f
   * - Clock insertion delay, 1.0 GHz low-power revision
     - 40% of the period (400 ps)
     - 389.4 ps at SS
     - low-power-ghz-2, 94b441f
   * - Static IR drop, 1.0 GHz low-power revision
     - 3% a rail
     - 1.03% (estimate)
     - low-power-ghz-2, 94b441f
   * - Core clock, power-up fix revision
     - 1041.6 ps at SS
     - setup +145.6 ps, hold +1.7 ps (FF)
     - reset-1, df683c1
   * - ECO changed cells, power-up fix revision
     - under 3%, metal only
     - 0 cells added, removed, resized or moved; 17 spares rewired,
       34 nets routed again
     - reset-1, df683c1
   * - Changed mask layers, power-up fix revision
     - M1, the layers under it and V4 up held
     - M2, V1, V2, M3, V3 and M4 changed
     - reset-1, df683c1
   * - Core clock, 16-disparity derivative
     - 1041.6 ps at SS, both modes, SS and FF
     - setup +117.5 ps, hold +1.5 ps (FF)
     - d16-1, 35f18ab
   * - Outline, 16-disparity derivative
     - 23,850 to 23,920 um2, about 2:1 at 52%, fixed at RTL freeze
     - 212.652 x 112.320 um die, 23,885 um2, 1.893:1; 53.4% routed
     - d16-1, 35f18ab
   * - Placed cells, 16-disparity derivative
     - about 46,000 planned; at most 92,000
     - 43,010; SLVT 0.7%
     - d16-1, 35f18ab
   * - Clock tree, 16-disparity derivative
     - skew 55, 33 and 19 ps at SS, TT and FF; insertion 416.6 ps; SRAM
       pins no later than the latest register
     - skew 30.3, 20.7 and 16.5 ps; insertion 320.6 ps at SS; SRAM pins
       50.9 ps or more before the latest register
     - d16-1, 35f18ab
   * - Hold buffers, 16-disparity derivative
     - none; by class and cause
     - 116, none on an SRAM input
     - d16-1, 35f18ab
   * - Power and static IR drop, 16-disparity derivative
     - drop 3% a rail
     - 74.3 mW on the bench's workload, 0.81% (estimates)
     - d16-1, 35f18ab
   * - Core clock, 1.0 GHz 16-disparity derivative
     - 1000 ps at SS, both modes, SS and FF
     - setup +75.9 ps (about +77 ps expected), hold +1.8 ps (FF)
     - d16-ghz-1, 4145036
   * - ECO changed cells, 1.0 GHz 16-disparity derivative
     - under 3% of 43,010
     - 4 cells added, 0.01%
     - d16-ghz-1, 4145036
   * - Clock tree, 1.0 GHz 16-disparity derivative
     - skew 55, 33 and 19 ps at SS, TT and FF; insertion 400 ps; SRAM pins
       no later than the latest register
     - skew 30.3, 20.7 and 16.5 ps; insertion 320.6 ps at SS; SRAM pins
       50.9 ps or more before the latest register
     - d16-ghz-1, 4145036
   * - Power and static IR drop, 1.0 GHz 16-disparity derivative
     - drop 3% a rail
     - 75.98 mW on the bench's workload (about 76 mW expected), 0.83%
       (estimates)
     - d16-ghz-1, 4145036

Make targets
------------

Stages take the thread count from ``THREADS`` (8 by default), and
``build/`` can be a link to a roomy folder.

Each configuration has a sign-off file of its own in ``signoff/``:
``sgm.toml``, ``sgm_ghz.toml``, ``sgm_1100.toml``, ``sgm_tolerance.toml``,
``sgm_compact.toml``, ``sgm_compact_reset.toml``, ``sgm_low_power.toml``,
``sgm_low_power_ghz.toml``, ``sgm_d16.toml`` and ``sgm_d16_ghz.toml``. To
sign one off by hand,
you run for example ``signoff run signoff/sgm.toml --release``. With
``--record`` in place of ``--release``, sign-off writes the new figures to
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make test``
     - The CI test: bench, coverage and mutants, the flow through
       placement, equivalence of the placed netlist with the RTL, the
       early sign-off and the floorplan check, the check-tolerance
       revision's bench, the compact derivative's region budget fault,
       flow through placement, early sign-off and floorplan and spare
       check, the power-up fix revision's bench, and the low-power
       revision's bench, lockstep with the base, planted lockstep fault,
       flow through placement, early sign-off and floorplan check, and the
       16-disparity derivative's bench, lockstep with its reference and
       planted faults, four-state reset test stopped at its log's cap, flow
       through placement, early sign-off and floorplan and region check
   * - ``make synth``, ``make place``, ``make route``, ``make final``
     - One stage and those before it, each rebuilt when its inputs'
       content changes
   * - ``make signoff``
     - Every stage to GDS and the four ECOs, the compact derivative's
       layout and its power-up fix, the low-power revision's layout, the
       16-disparity derivative's layout and its 1.0 GHz ECO, the whole
       sign-off of the ten configurations, and the project's own checks
   * - ``make compact``, ``make signoff-compact``, ``make own-checks-compact``
     - The compact derivative's layout in ``build/compact`` from
       ``flow/compact/settings.tcl``, its sign-off and its own checks
   * - ``make tolerance-source``, ``make bench-tolerance``
     - The check-tolerance revision's patched copy of the sources under
       ``build/eco-tolerance/source``, and its testbench
   * - ``make compact-reset``, ``make signoff-compact-reset``,
       ``make own-checks-compact-reset``
     - The power-up fix revision in ``build/compact_reset``: its patched
       sources and synthesis, the changed cones, the spares rewired on the
       derivative's routed layout, the changed nets routed with every other
       net held, and its views; its sign-off and its own checks
   * - ``make low-power``, ``make signoff-low-power``,
       ``make own-checks-low-power``
     - The low-power revision in ``build/low_power``: its patched sources
       and synthesis, the base's flow with ``flow/low_power/settings.tcl``,
       its sign-off and its own checks
   * - ``make low-power-ghz``, ``make signoff-low_power_ghz``,
       ``make own-checks-low_power_ghz``
     - The 1.0 GHz low-power revision in ``build/low_power_eco``: the
       timing ECO on the low-power revision's routed layout, its sign-off,
       and its own checks (changed cells, equivalence with the patched RTL,
       scan shift, flavours, floorplan)
   * - ``make power-breakdown``, ``make hold-cause``
     - The breakdown of the base's workload power and of the low-power
       revision's against it; and for each hold-buffer end of a layout, the
       registers that launch and capture it, their clock arrivals at FF,
       the hold time and the delay that the buffers add
   * - ``make lockstep``, ``make lockstep-fault``, ``make lockstep-long``
     - The base and the low-power revision side by side on random traffic,
       every port compared in every cycle, a planted difference that must
       fail, and a long run
   * - ``make synth-d16``, ``make d16``, ``make signoff-d16``,
       ``make own-checks-d16``
     - The 16-disparity derivative in ``build/d16``: its synthesis with its
       own SRAMs, the base's flow with the low-power revision's settings and
       ``flow/d16/settings.tcl``, its sign-off, and its own checks (scan
       shift, flavours, four-state reset test, lockstep with its
       reference, floorplan and regions, equivalence of every netlist of its
       flow, clock tree, hold buffers by class and cause)
   * - ``make d16-source``, ``make bench-d16``, ``make reset-xcheck-d16``,
       ``make reset-xcheck-d16-fault``
     - The 16-disparity derivative's patched copy of the sources under
       ``build/d16/source``, its testbench, the four-state reset test on
       its RTL, and the same test with ``logic_reset`` tied low, which must
       stop at the log's cap of 1,000,000 bytes
   * - ``make lockstep-d16``, ``make lockstep-d16-fault``,
       ``make lockstep-d16-long``
     - The 16-disparity derivative and its reference in
       ``build/d16_reference`` (its patch series without the memory patch)
       side by side on random traffic, planted faults in its memory mapping
       that must fail, and a long run
   * - ``make d16-ghz``, ``make signoff-d16_ghz``,
       ``make own-checks-d16_ghz``
     - The 1.0 GHz revision of the 16-disparity derivative in
       ``build/d16_eco``: the timing ECO on the derivative's routed layout,
       its sign-off, and its own checks (changed cells, equivalence with the
       patched RTL, scan shift, flavours, floorplan and regions, clock tree,
       hold buffers)
   * - ``make mask-layers``, ``make mask-layers-fault``
     - The fix revision's GDS against the derivative's, layer by layer, and
       the same with a square planted on M1, which must fail
   * - ``make handoff``
     - One folder a configuration under ``build/handoff/``, ten in all, for chip integration
       without this repository: GDS, LEF, Liberty at SS, TT and FF, netlist,
       DEF, SPEF, constraints by mode with every budget in numbers, the scan
       chain list, the sign-off results and own checks, a manifest, and for
       the ECO revisions the ECO scripts, patches and change lists
   * - ``make clock-tree``, ``make hold-buffers``, ``make bench-long``
     - Own checks that ``make signoff`` runs: the clock tree of every
       revision against its bounds, the hold buffers by class, and the
       ``REGIONS`` wrap, which is too long for the bench's 40 s
