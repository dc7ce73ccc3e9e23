Clean rebuild
=============

Run clean-1 (commit 0257b49) rebuilt everything from a fresh clone with
``make signoff THREADS=8``: synthesis, the layout to GDS, the whole sign-off of the
960 MHz revision, the project's own checks, the 1.0 GHz ECO, its whole
sign-off, the change count and the checks on the ECO layout. It took 34
minutes.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS sgm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   own-checks: passed
   SIGNOFF PASS sgm_ghz: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   eco_changes: passed, 0.49% of the standard cells changed, under 3.0%
   scan: passed, 8 chains, longest 1820 flops
   vt: passed, SLVT 1.7% within 35%
   floorplan check passed

The final DEF came out byte for byte as in run signoff-4, and the record
check found every figure as recorded. The lock check had nothing to
compare in the clone's folder, so it was not applicable there.
