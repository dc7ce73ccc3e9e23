Input rate after a gap, and the register crossing across a core reset
=====================================================================

Two faults at the ports sat in RTL that every configuration carries. The
repair changes ``sgm_fill`` and ``sgm_regs``, adds a bench check for each
fault, and lays every configuration out again from the repaired RTL (run
repair-1, commits 737ef58 to 27fac80). Every base layout was run afresh,
and every ECO stage ran again on its new base with its committed script.

Input rate after a gap
----------------------

The slot SRAM has one port, and a beat's write comes three cycles after
its read. ``pipe_block`` therefore keeps a beat in the input register for a
cycle when it would leave three cycles after the previous beat. The input
register opened again only after the beat left, so a beat taken three
cycles after the one before it made the next back-to-back beat wait three
cycles instead of two.

``cin_ready`` now rises in the cycle in which the kept beat is sure to
leave at the next edge (``leaves_next``): no beat left in the cycle before,
no event sits in stage b, and the beat is not an open that stalls. A new
``took`` flip-flop keeps two cycles between takes, so that reads keep their
phase against writes, and ``cin_ready`` still falls for a cycle after each
accepted beat. A beat offered as soon as ``cin_ready`` allows is then taken
two cycles after the previous one, as the interface description says in
section Streams.

Register crossing across a core reset
-------------------------------------

The core reset cleared the core side of the handshake while the register
side's request stayed high and its acknowledge was on its way. After the
release the core took the request again, served a read a second time and
loaded ``read_hold`` while ``ack_synced`` qualified it, and an access could
complete while the registers behind the port were in reset.

The core side now keeps its handshake, registers and counters out of the
core reset while ``core_ack`` and the synchronized request are both high
and the register side is out of reset, as a new two-flop synchronizer of
``reg_rst_n`` in ``core_clk`` sees it. The core makes no new access in that
time, and the reset takes effect in the cycle after the request falls. At
power-up the synchronizer reads the low ``reg_rst_n``, so the wait never
holds off the first reset, and the locked four-state reset test passes in
every revision. The power-up fix revision and the 16-disparity derivative
take that synchronizer for their own access gate, so their patch no longer
adds one.

The first version (737ef58) dropped the register side's request with the
rise of ``reg_ack``. The core then reset its registers one ``reg_clk``
cycle before the edge that completes the access, and the new crossing
check failed at 296 of 480 positions. The request now falls at the
completing edge (cba2ae2). An access that the core served before the reset
completes at one of the first 5 rising edges of ``reg_clk`` after
``core_rst_n`` falls, and the core reset must span 6 rising edges of
``reg_clk`` as well as 8 of ``core_clk``. The specification derives both
figures in sections Crossing and Resets. Back-to-back register accesses
take one ``reg_clk`` cycle more.

Bench checks
------------

The ``directed`` run ends with 25 groups of beats offered after pauses of
0 to 4 cycles, each followed at once by more beats, and times every take
at the pins. The ``reset_sweep`` run ends with a sweep of a minimum-length
core reset in 0.25 ns steps across a read and a write of ``PENALTY`` (480
positions), with checks on the returned word, on ``read_hold`` while
``ack_synced`` is high, on completion while ``u_regs.core_reset`` is high,
and on one completion per request. The last two look inside the design and
run on the RTL only. Every core reset in the bench now lasts 8 ``core_clk``
and 6 ``reg_clk`` edges.

.. list-table::
   :header-rows: 1

   * - RTL
     - Input pause
     - Completion in the core side's reset
     - Read word, ``read_hold``, one completion
   * - 51b5cbf, before the repair
     - 4 of 25 groups late
     - 249 of 480 positions
     - 0
   * - 737ef58, request falls with ``reg_ack``
     - 0
     - 296 of 480 positions
     - 0
   * - cba2ae2, the repair
     - 0
     - 0
     - 0

On 51b5cbf with the old 8-edge core reset the ``read_hold`` check failed at
55 positions. Planted faults were caught too: ``read_hold`` cleared by the
reset failed the word check at 80 positions and the ``read_hold`` check at
120, and a ``PENALTY`` write kept through the reset failed the completion
check at 30. Sign-off's bench, coverage (703 of 703 lines, 201 of 201
branches) and mutants (30 of 30, and 19 of 20 in control logic, the known
equivalent mutant 95 surviving) pass on the repaired RTL, with 11 runs in
the base and 12 in each patched revision.

The bench does not show that the sixth ``reg_clk`` edge is needed: every
run still passes with the core reset cut to 5 or 4 ``reg_clk`` edges, and
the crossing sweep fails only at 3. The minimum rests on the derivation in
the specification.

Layout runs
-----------

Every configuration was laid out or edited again from the repaired RTL on
eight threads. The flow needed five mends on the way, each its own commit:

* The register port's new synchronizer of ``reg_rst_n`` is a reset
  synchronizer, so the base's settings list it with the two others, and the
  derivative's settings no longer add it (ecdec56).
* On the new base netlist the tolerance ECO's clean-up met a net twice
  and stopped on a destroyed object. It now skips nets it has already
  swept (74bb97e).
* Synthesis maps the configuration registers without a synchronous reset
  now that their reset is a gated signal, so two ECO scripts name the flops
  ``access$_DFF_P_`` and ``p1_register[0]$_DFFE_PP_`` (e642932).
* The tolerance revision's logic stage placed an ``OAI221xp5`` 67 um from
  its reader, and its routed wire missed the slew limit. The timing ECO
  now counts the logic stage's cells as its own for flavour swaps and runs
  ``repair_design`` for that revision, which sized 3 cells and buffered
  1 net on the final run (f8a1272).
* Stitching the chains leaf by leaf swept the buffer of chain 6's first
  link together with the chain's head net, and the low-power layout stopped
  in the clock tree stage. The sweep now keeps the head and every net that
  a flip-flop drives (1142601). The compact and low-power layouts use it.

The power-up fix's spare patch shrinks to 14 cells on 2 rewired endpoints,
since the synchronizer now comes with the base. The tolerance ECO adds 436
cells and removes 342 in its logic stage, and its timing stage adds 40,
resizes 90, swaps 297 and moves 32.

Figures
-------

Release 1.8 against the repaired layouts, from sign-off (setup at SS and
hold at FF in ps, power on the workload in mW):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup, 1.8 / 1.9
     - Hold, 1.8 / 1.9
     - Power, 1.8 / 1.9
   * - ``sgm``
     - +113.1 / +108.3
     - +1.4 / +1.8
     - 111.84 / 112.12
   * - ``sgm_ghz``
     - +71.5 / +66.7
     - +2.0 / +2.4
     - 114.80 / 115.09
   * - ``sgm_1100``
     - +5.6 / +6.3
     - +2.4 / +2.4
     - 122.07 / 122.31
   * - ``sgm_tolerance``
     - +34.7 / +0.8
     - +2.2 / +2.4
     - 111.87 / 112.15
   * - ``sgm_compact``
     - +145.6 / +153.2
     - +1.7 / +1.7
     - 112.51 / 112.54
   * - ``sgm_compact_reset``
     - +145.6 / +153.2
     - +1.7 / +1.7
     - 112.51 / 112.54
   * - ``sgm_low_power``
     - +111.0 / +140.7
     - +1.8 / +1.6
     - 94.13 / 94.08
   * - ``sgm_low_power_ghz``
     - +69.4 / +111.4
     - +1.7 / +3.0
     - 96.35 / 96.30
   * - ``sgm_d16``
     - +117.5 / +171.4
     - +1.5 / +0.7
     - 74.30 / 74.45
   * - ``sgm_d16_ghz``
     - +75.9 / +129.8
     - +1.8 / +2.1
     - 75.98 / 76.13
