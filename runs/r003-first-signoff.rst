First routed layout and sign-off
================================

Run route-d24 (on commit c8f8951, with the clock tree, routing and final
stages of this run).

The placed netlist at 24 disparities was taken through the clock tree,
routing and extraction to a GDS, and the whole sign-off was run twice. The
flow from the floorplan to the GDS takes about 4 minutes on six threads, and
a sign-off run about 15 minutes on eight.

Routing first stopped with 1,316 violations, all at the M4 pins of the row
buffer SRAMs. A pin is reached by a via from the one M5 track that crosses
it, and where that track lay inside the pin the via's M4 enclosure came too
close to the SRAM's own M4 supply rails. The floorplan now puts the pin edge
of every SRAM on an M5 track, which left one knot of 3 violations at two
neighbouring pins. The router now takes the wires off the nets of a knot and
routes them first in a further call, and the route closes.

.. code-block:: text

   Violations left: 418 Metal Spacing on M4, 392 Lef58SpacingEndOfLine on M4, ...
   Routing: 3 violations after call 1
   Routing: nets routed again first: u_path_tl._01130_ u_path_tl._01131_
   Routing: 0 violations after call 2

The first sign-off failed four checks besides the crossings:

.. code-block:: text

   fail slew/func/SS: 17 pins over; worst hold5443/Y 0.4574 ns (at most 0.32)
   fail hold/func/FF: -0.005603 ns (at least 0), scan_in[0] to u_regs.error_count[1][7]$_DFFE_PP_/SI
   fail slew/func/TT: 112.2 ps (at most 60), u_path_tl.above[22][0]$_DFF_P_/CLK; 178 of 12813 pins over
   error run: runs/signoff.csv has no row for sgm

The clock slew came from the SRAM clock pins, which load 25 fF each: three
of them hung on one leaf of 26 flip-flops. Each SRAM clock pin now gets its
own copy of the nearest leaf buffer, under the same parent net. This also
brought the SRAM clocks closer to their flip-flops, and the hold buffers
placed after the tree fell from 2,095 to 1,423. The slew misses were hold
buffers that drive SRAM inputs across a channel, and the hold misses were
ends that met hold by up to 4.4 ps on the router's own extraction. After
detailed routing, the flow now extracts the wires, reads the constraints
again, repairs slew and pads the ends under 5 ps, and routes the new cells'
nets. Before that step, every hold repair pads only ends that miss. The
record row was written with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup slack, func SS (ps)
     - +109.1
     - +133.4
   * - Hold slack, func FF (ps)
     - -5.6
     - +0.5
   * - Hold slack, func SS (ps)
     - 
     - +19.2
   * - Slew misses at SS
     - 17
     - 0
   * - Worst clock pin slew at TT (ps)
     - 112.2
     - 27.4
   * - Hold buffers
     - 2,219
     - 1,824
   * - Placed cells
     - 54,172
     - 53,863
   * - Cell area (um2)
     - 8,058
     - 8,047
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

Of the 1,824 hold buffers, 875 drive SRAM inputs (at most three on one
input), 229 lie on scan shift paths and 720 on other paths. Clock skew is
26 ps and the mean clock arrival 343 ps at SS. The static drop is 1.07% of
the supply, SLVT cells are 1.8% of the cells, and the power is 112 mW, of
which the SRAMs take 88 mW.

The second run ends SIGNOFF OPEN. The crossings check still fails on
``core_rst_n``: synthesis maps the ``scan_mode`` reset mux of
``u_core_reset`` as an OA222 with the consensus term of its two inputs, and
case analysis of ``scan_mode`` at 0 can't block that term, so the raw reset
reaches 439 flip-flops and 2 clock-gate enables. The mux must be mapped
without that term. Hold at the fast corner is met by 0.5 ps only, so any
later change must be checked there.
