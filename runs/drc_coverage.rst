DRC coverage
============

The sign-off command runs the kit's deck on a draw of 10 um windows: 36 of
the tile's 81 and a fifth of the top's 1,550 at each run, favouring windows
that hold more wires, and ``--seed`` draws others. We ran the tile's drc
check alone with seeds 1 to 15 (``signoff run signoff/ssd_tile.toml --only
drc --seed N``, each with its own ``--out``, two or three jobs) on the
tile GDS of release 1.0.1 (MD5 53c06c295947b5eda6867b5236c58c3c, the same
in the build of run ``top_margin`` A and in run 6), and took the draw of
seed 0 from the tile's whole run in run 6. ``flow/drc_coverage.py`` places each window that
a run wrote by its gate shapes and maps the squares covered.

Every run passed, with no marker outside the rules that stock blocks break
too (about 17,000 of those a run, which the command does not judge). The
16 draws covered 80 of the tile's 81 windows. The one left is the
south-west corner square, which holds few wires and was never drawn.

::

   covered 80 of 81 windows (9 x 9) in 16 runs
   #########
   #########
   #########
   #########
   #########
   #########
   #########
   #########
   .########

The top's whole run in run 6 drew 310 windows and passed with no marker
outside the stock rules. Over the SRAMs and the keep-out a window holds few
cells, and the script then places two windows on one square in 22 cases,
so only the 288 squares found are counted. The draw lies where wires are
densest. No other seed was run at the top, since a drc run of the top takes
about half an hour at eight jobs and the release runs came first. The band
edges, the keep-out and the port strips are therefore covered only as far
as the map below shows (north at the top, 10 um squares).

::

   ................................................#.
   ........#.........................................
   .............#.....................#..............
   ..................................................
   ......................#####..#..........#.........
   ...........#..........#.#.....#...................
   .....................##...#.#.....................
   ..#..................#....#.#.....................
   ...........#.#..#.......#.#.........###.##.#......
   ..........###.......##.#.....#..#...##..##..#.....
   ..###.#....##..##.#.#....#..#.#..#.#.##......##...
   ....#......#.......#..............................
   ..................................................
   ...#.......#.......#...#.#...................#....
   ....#..............#......#.......................
   ...........#...........#..#...#.......#......##...
   ...........#.......#...#......#.......#......#....
   ...........#.......#...####...#.......#.......#...
   ....#......#.......#...#.##...........#...........
   ....##.....#..#######.####.##########..#......#...
   ...#.#...########.###.#.###########.#.#.....####..
   ..#...#...#.###.##############.##......##....#....
   ...#....#.#.......####..#..##.##....##.##......#..
   ....#..............#.##..####.....................
   ....................##.#..##......................
   ..............#....####.######.#............#.....
   ..................##############.#...#....#.......
   ..................##..#..##..##...................
   ........#..........###..###.###...............#...
   ..#...............############....................
   ........#........#..#...#.##..##..................

The maps are the output of

    python3 flow/drc_coverage.py --width 83.97 --height 83.97 RUN...
    python3 flow/drc_coverage.py --width 490.59 --height 306.72 RUN

on the runs' --out folders.
