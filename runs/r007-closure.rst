Closure: SRAM checks, extraction, clock tree and hold buffers
==============================================================

Runs closure-1 (the 960 MHz base) and eco-2 (the 1.0 GHz ECO on it), commit
d267c8f (the flow scripts that later commits up to the release keep), against
runs signoff-4 and eco-1 before them.

SRAM check derate
-----------------

The SRAMs' typical-only views took their 10% on cell delays alone, and the
timer leaves check arcs underated unless ``-cell_check`` names them, so their
50 ps setup and hold times were timed as drawn. ``constraints/sgm_common.sdc``
now derates both checks by 1.10. The timer applies the late factor to a
setup check and the early one to a hold check, so both are 1.10. On the
layout of signoff-4, with sign-off's parasitics:

.. code-block:: text

   SS, setup, u_path_t.g_bank[1].u_sram.u_macro/wdata_in[46]
     1338.2 ^ u_path_t.g_bank[1].u_sram.u_macro/wclk (fakeregfile_128x64)
    -55.0 1283.2   library setup time
   FF, hold, same pin
     194.4 ^ u_path_t.g_bank[1].u_sram.u_macro/wclk (fakeregfile_128x64)
     55.0  249.4   library hold time
     -1.9   slack (VIOLATED)

The hold at FF fell from +3.1 to -1.9 ps on that layout, as expected.

Extraction
----------

The routed stage and the ECO extracted with the router's own command, and
sign-off read hold up to 4.7 ps worse (runs r003 and r005). ASAP7 has one set
of extraction rules, and sign-off's three SPEF files (SS, TT and FF) were
identical on signoff-4, so the difference lay in the extractor, not in the
corners. On the layout of signoff-4, in one timing session with both
corners:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Setup, func SS
     - Hold, func FF
     - Total capacitance
   * - The router's extraction (the flow's ``final.spef``)
     - +140.6 ps
     - +5.2 ps
     - 64.15 pF
   * - Sign-off's extraction (OpenROAD from the DEF)
     - +153.1 ps
     - +3.1 ps
     - 58.48 pF
   * - Sign-off's own figures
     - +154.8 ps
     - +2.4 ps
     -

The router's extraction read 13% more capacitance and 2% less resistance.
Reading the flow's SPEF once or once for each scene gave the same slack, so
the per-corner read changed nothing. Named ends, hold at FF:

.. code-block:: text

   flow SPEF       u_fill.held[89]$_DFFE_PP_/D                                5.17
                   u_path_t.g_bank[1].u_sram.u_macro/wdata_in[46]            5.20
   sign-off SPEF   u_path_t.g_bank[1].u_sram.u_macro/wdata_in[46]            3.14
                   u_path_t.g_bank[0].u_sram.u_macro/wdata_in[11]            3.15
   sign-off        u_path_t.g_bank[0].u_sram.u_macro/wdata_in[11]            2.42

The routed stage, the final stage and the ECO now write the DEF and extract
it with OpenROAD, the kit's rules and the kit's cut resistances
(``flow/extract.tcl``), and read the SPEF into every scene. On signoff-4's
layout that SPEF is the same as sign-off's, line for line. The difference
that remains is 0.75 ps of hold, in the capture clock of
``u_path_t.g_bank[0]`` (210.2 against 210.9 ps), with the flow on the
optimistic side, and 1.7 ps of setup, with the flow pessimistic. The routed
hold margin is therefore 2 ps (the 0.75 ps, and the wires of the buffers
that the routed repair adds, which it cannot see), in place of 5 ps, and the
ECO's is 3 ps in place of 10.

The stages also read run-time copies of the SEQ Liberty files without the
clock gates' arc conditions, as sign-off does, so that the registers behind
a gate are timed in the shift mode too.

Clock tree and SRAM taps
------------------------

The SRAM pins were taken off the tree while it was built and then hung on a
copy of their nearest leaf buffer, beside the pin. With the derated 55 ps
hold time they came about 30 ps after the flip-flops that drive their
inputs, and hold repair put 1,090 of the 1,757 hold buffers of signoff-4 on
SRAM inputs. Each SRAM is now tapped two levels above its nearest leaf,
through a trunk buffer of its own beside the tap's driver and a BUFx12
beside each pin (``flow/cts.tcl``). The trials all started from the same
placement and were judged on the extracted routes at FF. Register skew is
the latest less the earliest register arrival, midway between early and
late; the last column is the latest SRAM pin against the latest register.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM tap
     - Hold buffers
     - Register skew, FF
     - Latest SRAM
   * - tap-1
     - copy of the leaf buffer beside the pin, as in signoff-4
     - 1,767
     - 24.6 ps
     - +4.5 ps
   * - tap-2
     - one level up, buffer at the tap's driver
     - 1,931
     - 20.9 ps
     - +16.0 ps
   * - tap-3
     - two levels up, buffer at the tap's driver
     - 724
     - 27.9 ps
     - +28.3 ps
   * - tap-4
     - two levels up, buffer beside the pin
     - 582
     - 48 ps
     - 0 ps
   * - tap-5
     - two levels up, one trunk for all SRAMs of a tap
     - 1,493
     - 15.6 ps
     - +21.6 ps
   * - tap-6
     - a trunk for each SRAM, midway to it
     - 539
     - 26.0 ps
     - -10.3 ps
   * - tap-7
     - a trunk for each SRAM at the tap's driver, BUFx8 at the pin
     - 607
     - 18.7 ps
     - +1.7 ps
   * - tap-8
     - as tap-7, trunk a quarter of the way
     - 549
     - 23.1 ps
     - -5.7 ps
   * - tap-9 (closure-1)
     - as tap-7, BUFx12 at the pin
     - 567
     - 18.3 ps
     - -0.9 ps

Trial tap-4 was a whole flow run whose layout the next run replaced; the
others ran the clock tree and routing stages on copies of the placement.
Where the tap sat on a clock gate's own output (a first try), or where the
trunks' input wires reached across the array (tap-4, tap-6), they loaded
the gated tree's top net and delayed the 4,707 registers behind it, which
set the skew. One shared trunk (tap-5) kept the tree intact but came late at
the far row buffers.

``make clock-tree`` (``scripts/clock_tree.py``) now measures the tree of both
revisions on sign-off's parasitics, per clock, mode and corner, and fails
where a figure exceeds the bounds that the specification derives (section
Clock tree bounds). It failed in every session with one SRAM clock pin
moved onto the clock root (``CLOCK_TREE_FAULT=sram-on-root``). On
closure-1:

.. code-block:: text

   clock     mode   corner  sinks  srams    min   mean    max  bound   skew  bound SRAM min SRAM max  verdict
   core_clk  func   SS      12758     23  322.4  344.8  355.3  416.6   22.4   55.0    322.4    350.6  pass
   core_clk  func   FF      12758     23  195.7  212.7  219.7  416.6   18.3   19.0    195.7    218.8  pass
   core_clk  func   TT      12758     23  241.7  261.0  268.9  416.6   18.9   33.0    241.7    266.8  pass
   reg_clk   func   SS         78      0   99.2   99.6  100.0 4000.0    0.9   55.0        -        -  pass
   clock-tree: passed, every clock within its bounds in every mode and corner

The tree is built for 20 ps and meets that at FF and TT, but not at SS
(22.4 ps). At SS the earliest registers are those of ``u_regs`` near the
clock pin (333.0 ps, nine levels) and the latest those of
``u_volume.g_slot[2]`` (355.3 ps, ten levels), so the worst pair is set by a
level that one branch has more than the other, which costs more where cell
delay dominates. At FF the latest registers sit behind the array's clock
gate (``u_path_tl.address``, 219.7 ps). Three tries on the tree itself were
worse at FF and were dropped: the two clock gates in LVT, to track the LVT
tree buffers across corners (23.9 ps); sink clusters of 32 within 25 um
(22.9 ps); and of 24 within 40 um (21.7 ps). The clustered trees were two
levels shallower, which also put the SRAM taps up to 100 ps ahead. The
router's own tree repair on the routed layout did not lower its skew and
broke hold by 14 ps. The SS figure stays within its bound of 55 ps.


Hold buffers
------------

Hold buffers are counted by ``scripts/hold_buffers.py`` (``make
hold-buffers``), which follows each chain of hold buffers to the pins that
it pads and classes it by the first of: an SRAM input, a scan flip-flop's SI,
another flip-flop pin, or other logic.

.. list-table::
   :header-rows: 1

   * - Class
     - signoff-4
     - closure-1
     - eco-2
   * - SRAM input
     - 1,090
     - 233
     - 259
   * - Scan shift input
     - 126
     - 148
     - 169
   * - Flip-flop data or enable
     - 138
     - 105
     - 113
   * - Other logic
     - 403
     - 81
     - 92
   * - Total (share of cells)
     - 1,757 (3.25%)
     - 567 (1.08%)
     - 633 (1.20%)

The SRAM inputs remain the largest class, and what sets them now is paths
shorter than the hold time. An SRAM input is driven from a flip-flop beside
the macro through one inverter, 65 to 72 ps at FF, against 55 ps of hold
time and 8 ps of uncertainty, and the SRAM's clock branch splits from its
launching flip-flop's near the top of the gated tree, so little of the
derate on the two clock paths comes back as reconvergence credit. The worst
hold end of closure-1 is such a pin with no buffer:

.. code-block:: text

   0.1960 ^ u_path_tl.path[15][4]$_DFF_P_/CLK
   0.2683 v u_path_tl.g_bank[1].u_sram.u_macro/wdata_in[30]   data arrival
   0.2234 ^ u_path_tl.g_bank[1].u_sram.u_macro/wclk
  -0.0195   clock reconvergence pessimism
   0.0550   library hold time
   0.0014   slack (MET)

The 230 SRAM inputs that still needed a buffer lacked 14.6 ps on average
(32.5 ps at worst) with the buffers taken out. Their cause, the clock
arrival at the SRAM against its launching flip-flops, was acted on above:
the count fell from 1,090 to 233. The scan shift inputs are set by clock
skew between launch and capture (the capturing clock 19 to 41 ps later,
derates included), since the chains are stitched by place across branches
of the tree.


Both revisions
--------------

.. image:: pictures/route.png
   :width: 480

The final layout of closure-1 (``scripts/layout_picture.py`` on its DEF),
with the five volume SRAMs west of centre and the nine row buffers east.

The base was rebuilt from the floorplan with these changes (closure-1) and
the ECO stage ran again on its routed database (eco-2). At 1000 ps the base
met setup by 64.9 ps on the flow's timing, so the ECO resized, swapped and
moved nothing. It padded the hold ends under its 3 ps margin with 66 hold
buffers, 0.13% of the standard cells, and routed only their nets. Both
netlists were proved equal to the RTL by sign-off's own equivalence and by
the project's (``make equivalence-eco``, no difference found), and the ECO
passed the frozen check against the routed base. Both runs were made with
``--record``.

.. code-block:: text

   closure-1: figures: ... power_mw=111.8 period_ns=1.0416 setup_slack_ns=0.11313 hold_slack_ns=0.001448 ...
   SIGNOFF PASS sgm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   eco-2:     figures: ... power_mw=114.77 period_ns=1 setup_slack_ns=0.071512 hold_slack_ns=0.00203 ...
   SIGNOFF PASS sgm_ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   eco_changes: passed, 0.13% of the standard cells changed, under 3.0%
   clock-tree: passed, every clock within its bounds in every mode and corner

Five worst setup ends at SS in ``func``, and five worst hold ends at FF:

.. code-block:: text

   closure-1 setup   +113.1  u_path_tl.path[17][4]/D   from u_path_tl.jump_bound[4]/QN
                     +118.5  u_path_t.path[2][5]/D     from u_path_t.jump_bound[0]/QN
                     +121.6  u_path_lr.path[2][4]/D    from u_path_lr.jump_bound[5]/QN
                     +124.5  u_path_t.path[3][4]/D     from u_path_t.jump_bound[0]/QN
                     +124.9  u_path_t.path[22][4]/D    from u_path_t.jump_bound[0]/QN
   closure-1 hold      +1.4  u_path_tl.g_bank[1] wdata_in[30]  from u_path_tl.path[15][4]/QN
                       +1.5  u_path_tl.g_bank[0] wdata_in[50]  from u_path_tl.path[8][2]/QN
                       +1.5  u_path_tl.g_bank[1] wdata_in[43]  from u_path_tl.path[17][5]/QN
                       +1.6  u_path_tl.g_bank[0] wdata_in[51]  from u_path_tl.path[8][3]/QN
                       +1.6  u_path_tl.g_bank[2] wdata_in[7]   from u_path_tl.path[22][3]/QN
   eco-2 setup        +71.5  u_path_tl.path[17][4]/D   from u_path_tl.jump_bound[4]/QN
                      +76.9  u_path_t.path[2][5]/D     from u_path_t.jump_bound[0]/QN
                      +80.0  u_path_lr.path[2][4]/D    from u_path_lr.jump_bound[5]/QN
                      +82.9  u_path_t.path[3][4]/D     from u_path_t.jump_bound[0]/QN
                      +83.3  u_path_t.path[22][4]/D    from u_path_t.jump_bound[0]/QN
   eco-2 hold          +2.0  u_path_tl.g_bank[1] wdata_in[37]  from u_path_tl.path[16][5]/QN
                       +2.6  u_path_tl.g_bank[2] wdata_in[3]   from u_path_tl.path[21][5]/QN
                       +2.7  u_path_t.g_bank[2] wdata_in[14]   from u_path_t.path[23][4]/QN
                       +2.7  u_path_tl.g_bank[1] wdata_in[23]  from u_path_tl.path[14][3]/QN
                       +2.7  u_path_tl.g_bank[1] wdata_in[4]   from u_path_tl.path[11][2]/QN

(``$_DFF_P_`` is left off the register names.) The worst setup paths are the
path units' own recursion, and the worst hold ends are SRAM inputs
padded to the routed margin, which sign-off reads 0.65 ps lower than the
flow, within the 0.75 ps found above.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - closure-1
     - eco-1
     - eco-2
   * - Setup slack, func SS
     - +154.8 ps
     - +113.1 ps
     - +113.4 ps
     - +71.5 ps
   * - Hold slack, FF
     - +2.4 ps
     - +1.4 ps
     - +4.4 ps
     - +2.0 ps
   * - Hold buffers
     - 1,757
     - 567
     - 2,021
     - 633
   * - Register skew, SS / TT / FF
     - 27.1 / 22.6 / 26.1 ps
     - 22.4 / 18.9 / 18.3 ps
     - 27.3 / 22.6 / 26.1 ps
     - 22.4 / 18.9 / 18.3 ps
   * - Latest arrival, SS
     - 330.5 ps
     - 355.3 ps
     - 330.8 ps
     - 355.3 ps
   * - Placed standard cells
     - 53,998
     - 52,729
     - 54,262
     - 52,795
   * - Power on the workload
     - 112.0 mW
     - 111.8 mW
     - 115.0 mW
     - 114.8 mW
   * - Static drop, worst rail
     - 1.07%
     - 1.07%
     - 1.09%
     - 1.09%

Setup at SS fell by 42 ps with the same logic and placement recipe. The
trials from one placement ranged from +106.5 to +157.1 ps at the routed
stage with the tree alone changed, so most of the drop is the spread that
the tree and its repair bring, and the layout kept is at the low end of it.
It still leaves 71.5 ps at 1.0 GHz. Hold at FF is thinner in the base
(1.4 ps), because the routed margin now pads only to 2 ps on sign-off's own
extraction instead of to 5 ps on an optimistic one.

