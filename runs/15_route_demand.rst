=======================================
Route demand across the strip, by class
=======================================

Run 13's detailed route stopped at 32,071 markers after two iterations, nine
in ten of them over the tracker, while its global route showed no overflow.
That global route ran with no reserve on M4 and M6, so its zero said little
about the room the detailed router has. We measured the demand itself.

Cut per column
==============

``scripts/route_cut.tcl`` (``make route-cut``) counts the horizontal wires
across every 1 um column from the global-route guides, by layer and by net
class, and sets them against the tracks that the supply straps and macro
obstructions leave. Net names are mostly synthetic after synthesis, so each
net takes its class from the register groups whose cones it lies in. On run
13's global route:

.. list-table::
   :header-rows: 1

   * - Class
     - Wires at the peak (x = 57.5 um)
     - Own peak
     - Tracker cells (placed)
     - Share of tracker area
   * - Admission lanes (staged records and per-entry select)
     - 1,390
     - 1,427 at 39.5 um
     - 10,117
     - 39.2%
   * - Miss reduction (compare and per-client OR)
     - 165
     - 280 at 76.5 um
     - 3,385
     - 22.3%
   * - Admission setup (deadline sum)
     - 195
     - 209 at 68.5 um
     - 2,268
     - 11.6%
   * - Completion key and release read-out
     - 123
     - 96 to 51
     - 2,676
     - 12.9%
   * - Configuration and status
     - 128
     - 141 at 61.5 um
     - 950
     - 3.5%
   * - Other tracker classes and clock
     - 194
     -
     - 1,730
     - 10.5%
   * - Nets outside the tracker
     - 509
     - 1,217 at 185.5 um
     - n/a
     - n/a
   * - All
     - 2,704 (M2 737, M4 1,228, M6 739)
     -
     - 21,126
     - 3,193 um²

Across the 68.58 um core the kit has 1,779 M2, 1,429 M4 and 1,072 M6 tracks.
The followpins take 255 M2 tracks and the M6 straps of run 13's grid 156 M6
tracks. Under each M5 strap the M2-to-M5 via stacks leave only 953 M4 tracks
(732 where a context macro covers M4), and between x = 51 and 89 um the
guides put 1,030 to 1,173 M4 wires through those columns. The detailed
router's markers lie 1.5 times more often than area alone would give within
0.5 um of an M5 strap on M4 and 1.8 times on M3, but most of them lie
elsewhere.

Most of the admission-lane wires are leaves of buffer trees that synthesis
built before placement: 1,016 of the 1,370 tracker nets across the peak are
driven by a ``BUFx2`` from synthesis, most with ten ``OAI22x1`` sinks, the
per-entry selects of the eight staged records.

The bar
=======

From now on no signal layer keeps less than a quarter of its tracks in
reserve at global route (``flow/routing_layers.tcl``, shared by the global
route and the ECO: M2 0.30, M3 0.40, M4 to M7 0.25), and a detailed route
starts only with no overflow there. The current RTL at that bar, on the
clock-tree database of the HEAD flow of commit ``0627677`` (sparser mesh,
RTL of run 13):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              438342        274543           62.63%             4 /  0 / 604
    M4              503953        287861           57.12%             6 /  0 / 719
    M6              350473        150705           43.00%             5 /  0 / 940
    Total          2632620       1229451           46.70%            19 /  5 / 2338
    [INFO GRT-0018] Total wirelength: 903929 um
    worst slack max -368.85

2,338 overflows remain after 30 extra iterations (47 minutes), against 0 at
run 13's reserves, and the detours add 15% of wire and cost 370 ps of setup.
The run was stopped before its repair. The demand has to fall, which the
tracker's single admission lane is for (specification, section Admission
lane).

Not run: the cut per column on this global route, whose database was not
written. The cut figures above are from run 13's global route.
