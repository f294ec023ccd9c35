Sign-off from a clean checkout (R25, R26)
=========================================

``make signoff`` (``scripts/signoff_all.sh``) ran on a fresh clone of commit
da723c6, with ``build/`` pointing at an empty folder. It took 37.5 minutes on this
machine. It synthesized every level, built both partitions and their hand-off views
and then the top to GDS, ran the sign-off command on each level in turn, and then the
own checks. Its summary, with the checks that passed left out:

.. code-block:: text

   signoff: layout_mac_slice passed in 65 s
   signoff: layout_ring_engine passed in 99 s
   signoff: layout_gemv_tile passed in 320 s
   signoff: signoff_mac_slice passed in 369 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_ring_engine passed in 404 s
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff: signoff_gemv_tile passed in 918 s
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 0 s
   signoff: flat_timing passed in 35 s
   signoff: figures_mac_slice passed in 7 s
   signoff: scan_shift_mac_slice passed in 1 s
   signoff: figures_ring_engine passed in 4 s
   signoff: scan_shift_ring_engine passed in 1 s
   signoff: figures_gemv_tile passed in 22 s
   signoff: scan_shift_gemv_tile passed in 2 s
   signoff: every level and every own check passed

The ``record`` check of each level passed: every main figure lies within 2% of
``runs/signoff.csv``. The DEFs, netlists, parasitics and timing views that it built
are the same, byte for byte, as those in the working tree that R24 judged; the GDS
files differ in their headers. The layout figures of the routed DEFs:

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - SLVT
     - utilization of its own core
   * - ``mac_slice``
     - 17,166
     - 1.26%
     - 67.5%
   * - ``ring_engine``
     - 14,989
     - 0.28%
     - 68.0%
   * - ``gemv_tile``
     - 9,201 of its own, 92,854 flat
     - 7.87% of its own, 1.76% flat
     - 52.7% flat (77.1% with the partitions counted as macros)

At commit da723c6 the scan shift still read the placed netlists; the routed ones
were run on the same build outside ``make signoff`` and all 12 chains passed (the
Prawn-GEMV own checks, section Scan shift). ``make signoff`` reads the routed netlists
since.

R26
---

``make signoff`` ran again on a fresh clone of commit 68f656b, which adds the feed
check's self-test, the scan shift of the routed netlists, the clock trees of every
level in flat timing and the one-cycle core resets in test mode to the ``core_reset``
run. It took 35 minutes, and every step passed:

.. code-block:: text

   signoff: layout_mac_slice passed in 86 s
   signoff: layout_ring_engine passed in 95 s
   signoff: layout_gemv_tile passed in 346 s
   signoff:   SIGNOFF PASS mac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff:   SIGNOFF PASS ring_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   signoff:   SIGNOFF PASS gemv_tile: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: fourstate passed in 1 s
   signoff: ring_loop passed in 0 s
   signoff: flat_timing passed in 37 s
   signoff: figures_mac_slice passed in 6 s
   signoff: scan_shift_mac_slice passed in 2 s
   signoff: figures_ring_engine passed in 4 s
   signoff: scan_shift_ring_engine passed in 1 s
   signoff: figures_gemv_tile passed in 22 s
   signoff: scan_shift_gemv_tile passed in 2 s
   signoff: every level and every own check passed

The layout figures and flat timing are those of R25 and of the top of R23 to the
tenth of a picosecond. The top's mutants check now catches 19 of 20 control mutants
(mutant 90 among them) and 28 of 30 of all; the partitions' survivors are those listed
in the Prawn-GEMV verification document.
