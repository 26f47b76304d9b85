Run 023: release bars on both levels
====================================

Both levels were run through the sign-off command with ``--release``, each into a folder of
its own (``signoff run signoff/NAME.toml --release --out build/signoff/NAME_release``), on
layouts rebuilt from commit ``0f1dedc`` on a new machine. The tile ran first, so that the
top's levels check could find a passing run on the same tile GDS. Both passed::

   SIGNOFF PASS adccal_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS adccal: 30 passed; not applicable: frozen, antenna, rebuilt, faults

==========================  =================  =================
Figure                      Tile               Top
==========================  =================  =================
Wall time                   17 min 22 s        28 min 26 s
Setup at SS (func)          +28.3 ps           +68.9 ps
Hold at FF (func)           +8.1 ps            +2.9 ps
Drop, VDD / VSS             0.14% / 0.13%      0.88% / 1.80%
Power                       8.03 mW            129.66 mW
Die area                    5,232.1 um2        80,654 um2
Die area goal               at most 5,240 um2  at most 80,700 um2
Mutants, all / control      30/30, 20/20       29/30, 19/20
DRC windows drawn           36 of 64           162 of 810
==========================  =================  =================

Every figure equals the one of runs 020 and 021, and the record check passed on both
levels, so the rebuild on the new machine reproduced the signed-off layouts. The top's run
read the working tree while the ``meet`` bench run was being added (run 022), and its bench
check ran all twelve runs. The tile's run had started before that and ran eleven.

What the release bars ask beyond a whole run, as the command's help gives them: nothing may
stand in ``signoff/pending``, an ``[[extra_bench]]`` does not count, and every ``[[fault]]``
marked for a release is planted. The project lists no extra bench and no fault in its
configurations, and ``signoff/pending`` is empty, so the release runs judged the same checks
as the whole runs and found nothing more. There was no finding to fix.

DRC ran the deck on a sample of windows, as in a whole run: the die is cut into equal windows
of about 10 um (8 x 8 in the tile, 45 x 18 in the top), and the command draws 36 of them or a
fifth, whichever is more. At the tile the release run covered 36 of the 64 windows, and at
the top 162 of the 810 (20%), drawn by the command's default seed. Its report gives the count
and not the places, so ``scripts/drc_windows.py`` maps each drawn window from the clipped
window GDS that the command leaves in its folder.

Two more draws of DRC alone (``--only drc --seed 1`` and ``--seed 2``, each into a folder of
its own) passed on both levels with no judged marker. The three draws together cover 60 of
the tile's 64 windows (94%) and 268 of the top's 810 (33%). Each top draw took about 32
minutes with 7 jobs, two side by side. The draws favour the spine, the pin registers and the
east region, and rarely fall on the tile copies, whose own content the tile's draws cover.
The top's windows checked by at least one draw, north up (``#`` checked)::

   #....##...#...................#.......#......
   #.#.#.......#......................##...#....
   #....#..............#.....#.........#.#..#.#.
   #.#.#....#..............#........#.#...##....
   ##.......#....................#..#.#....#....
   #........#....#..................#.###..#....
   #..............................#.####..#.....
   #.############.##.################.#...##....
   #.#.#####################################.##.
   ##...################.#..#########.#########.
   ###########.#.#####..###.######.#.##########.
   ##...........##..#.................#########.
   ##.......#....#...............#....#########.
   ##....#.....#......................##########
   #.............#.......#......#.....##....###.
   ##........................#.........#..#....#
   .........#........#...#.......#....#........#
   #............#.........................#....#

The other 542 windows of the top and 4 of the tile were checked by no run. One further class
of markers that stock blocks also break appeared in the second top draw (13 classes against
12), and is not judged.
