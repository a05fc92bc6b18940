T4: the top routed on the real partition views, and its sign-off in parts
=========================================================================

Run T4 placed the partitions on the top's M4 tracks, which cleared the pin
access stop of run T3: the partition's M4 tracks lie at 0.036 um modulo
0.048 um and the top's at 0.012 um, so the array is now raised by 0.024 um, a
figure the floorplan reads from the partition's abstract on every run. It was
built three times on a frozen copy of run P4's views (flow of commit b43cab6
with the RTL of commit 9c1430e).

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup WNS (flow)
     - Hold WNS (flow)
     - Router violations
   * - 1, M8/M9 every 10 um
     - +56 ps
     - +10 ps
     - 0 (GDS merge stopped on the empty register files)
   * - 2, M8/M9 every 10 um
     - +27 ps
     - +10 ps
     - 0
   * - 3, M8/M9 every 5 um
     - +30.9 ps
     - +2.9 ps at FF
     - 0

``--only timing,layout`` on layout 2 took 76 minutes and passed placement,
grid, macros, electrical, parasitics, corners, slack (setup +44.4 ps, hold
+8.6 ps), routing, power, clocks (port skew 49.6 ps against 55.6 ps), sdc,
constrained and exceptions. It failed IR at 2.78% on VDD, fed only where the
M9 straps meet the die edge and with the partitions counted at 0 mW.

``--only decks,ir`` on layout 3 took 52 minutes::

    PASS  lvs   7 of 7 items passed
    FAIL  drc   M4.W.3, 559 markers on 151 of 754 windows
    FAIL  ir    drop/VDD: 8.6136 % (at most 2), 60.3 mV at u_part1 (224.478, 91.641)

The DRC markers are the partition's V4 pads over its register files, inside
the ``cdec_part`` cell. The partition's own run, which fills its register
files with their LEF pins, shows none; at the top only the top's SRAMs are
filled. The drop run took each partition's own sign-off power, 47.4 mW, of
which about 30 mW is the register files' Liberty power and 7.8 mW the
specification's macro figures added on top of it.

Drop trials with sign-off's solver on layout 3, fed over each 16 um bump
footprint (not sign-off results):

.. list-table::
   :header-rows: 1

   * - Feed and grid
     - VDD drop
   * - one point per strap at each bump, 10 um mesh
     - 6.05%
   * - whole bump footprint, 10 um mesh
     - 2.27%
   * - whole bump footprint, 5 um mesh, partitions at 17.2 mW
     - 1.51% (VSS 1.13%)
   * - the same, partitions at 47.2 mW
     - 4.05%

The logic checks of the top (a separate run on layout 2's netlist) failed on
the reserved request bits, the partitions' rewired scan inputs, and 577
unlisted crossings, of which 11 were status decodes fed straight into their
synchronizers; commit 9a7427f registers those and lists the rest.
