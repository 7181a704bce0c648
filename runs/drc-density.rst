DRC extra rules and density of releases 1.2, 1.3 and 1.5
=========================================================

The kit's extra DRC rules and its density rules ran once each on the GDS
of both hand-offs, in a working build whose layouts equal those of run
release-1.3 byte for byte:

.. list-table::
   :header-rows: 1

   * - release
     - GDS (MD5)
     - commit of the layout
   * - 1.2
     - a61c33cc68ce96d4c9122d3fcbe5db16
     - 3bdbfb2, rebuilt at fd69b31
   * - 1.3
     - 27cba0ef38dfc23ba589a7cca44fc93e
     - 2b1987a, the same at fd69b31
   * - 1.5
     - 9c330da8e1cb964d6bafd9bbac10369f
     - 650561f, compared with its release run in run release-1.5

Extra DRC rules
---------------

``make extra-drc EXTRA_DRC_CONFIG=signoff/corvallis_bsic_eco1.toml`` (and
``corvallis_bsic_140.toml`` and ``corvallis_bsic_compact.toml``) runs the sign-off's drc check alone with
``extra_rules`` set, on one core for each part of the deck.

.. code-block:: text

   release 1.2: PASS  drc          3 of 3 items passed, 3328 s
                deck: ran 862 KLayout rules; drc_violations 0
   release 1.3: PASS  drc          3 of 3 items passed, 2938 s
                deck: ran 862 KLayout rules; drc_violations 0
   release 1.5: PASS  drc          3 of 3 items passed, 2282 s
                deck: ran 862 KLayout rules; drc_violations 0

The sign-off's note "density was not checked" stands in every run.

Density
-------

``make density DENSITY_GDS=...`` runs the kit's ``run_drc.py`` with
``--density_only`` on four threads (12 minutes for release 1.2, 15 for
release 1.3) and ``scripts/density_report.py`` on its report. The script
fails without a report, which it did once on an empty folder. The three
releases miss the same 12 of 19 rules:

.. list-table::
   :header-rows: 1

   * - rule
     - minimum
     - release 1.2
     - release 1.3
     - release 1.5
   * - AFil.g, global Activ density
     - 35%
     - 32.56%
     - 32.60%
     - 33.81%
   * - M1.j, global Metal1 density
     - 35%
     - 27.42%
     - 27.50%
     - 30.21%
   * - M2.j to M5.j, global Metal2 to Metal5 density
     - 35%
     - 11.32, 14.24, 11.85, 10.78%
     - 11.47, 14.20, 12.43, 10.30%
     - 13.26, 16.29, 14.23, 11.68%
   * - M2Fil.h to M5Fil.h, coverage of any 800 um window (8 windows each)
     - 25%
     - 7.65 to 18.27%
     - 7.07 to 18.84%
     - 8.94 to 19.43%
   * - TM1.c, TopMetal1 density
     - 25%
     - 5.68%
     - 5.68%
     - 5.64%
   * - TM2.c, TopMetal2 density
     - 25%
     - 0%
     - 0%
     - 0%

The block has no fill: its flow places only fill cells, which carry no
metal above Metal1's rails, and it leaves TopMetal2 to the chip. The rules
are the chip's global and window densities, so the chip's fill step must
meet them over the block on the merged layout (integration notes,
Placement). No fill was added to any release: release 1.2 must rebuild
byte for byte, and a filled release 1.3 or 1.5 would leave the hand-offs
apart in this respect. Release 1.5's denser core raises every global
density by one to three points, still short of every minimum. The sign-off's drc check does not run the density
rules, so this miss shows in no verdict.
