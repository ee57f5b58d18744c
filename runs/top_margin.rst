Top margins and the ECO stage's time
====================================

Release 1.0 met timing at the top with little in hand on the operand input.
Its worst path at route, ``op_tvalid`` into ``u_ingress.hold_count[3]``
(+7.1 ps at SS in run ``top_grid`` E4), passed four hold buffers placed on
the shared net of ``op_tvalid``, about 190 ps, and the flat run of the
hierarchy kept under 0.1 ps on it. Its ECO stage also took half of the
top's flow, because it drew the band-edge supply pairs over the routed
layout and routed again the 1,924 nets that they met. These runs move the
pairs ahead of the first route, put the ingress registers on an early
branch of the tree, and give back hold cells that the routed wires show to
be spare on setup paths. Budgets, derates and uncertainty did not move.

Runs
----

All runs start from the placement of ``top_grid`` E4, which is unchanged
(the ``COMPONENTS`` of the placed DEF are identical), and use four threads
for the flow and eight for the router.

A. Pairs drawn at placement, after legalization and before the tree (the
   placement stage's last step), and the 38 ungated ingress registers hung
   on the tree 30 ps ahead of the registers' mean arrival at SS. The beat
   registers behind their clock gate stayed where they were, since moving
   the gate moves its enable check by the gate's own insertion as well.
   The first detailed route closed at 0 markers, the ECO stage routed 2
   nets again for its markers and 49 for its electrical passes, and CI
   passed 25 of 25 checks from a clean checkout in 1,622 s. The worst
   path got worse: ``op_tvalid`` into ``u_ingress.over`` at +3.7 ps at
   route, and the sign-off timing run failed it at -2.1 ps. The path still
   passed five hold buffers (``hold102606`` to ``hold102610``, 147 ps at
   SS) after an OR3, whose every hold path at FF had 64.7 ps or more on the
   extracted wires. Hold repair had put them there at the tree stage, on
   placement estimates that showed -48.8 ps at the port to ingress paths.
B. As A, with the ECO stage giving back such cells after its marker rounds:
   18 hold cells came out and 8 nets were routed again, and the
   ``op_tvalid`` paths went to over 100 ps. The router moved a neighbouring
   net as it routed them, and a writer path (``out_bx_half[15]`` into
   ``u_writer.g_port[7].data[208]``, whose AO32x1 drives 14 fF at 220 ps of
   slew) fell from +81.6 to +1.6 ps. Rejected.
C. As A, with the cells given back at global route, ahead of the second
   global route. On the global route's estimates no hold path through
   those cells kept the 10 ps asked, and none came out.
D. As A, with the cells given back on the extracted wires of the first
   detailed route, inside the route stage's own incremental session, so
   that the repairs and the second detailed route that follow take them in.
   The same 18 cells came out, and the worst setup at route rose to
   +20.5 ps.
E. As D, with each run of hold cells given back before the next is judged,
   since a hold path that passes several runs must be charged for all of
   them; D judged every run on the timing from before the removals.

Results
-------

The last column is run 6, ``make signoff`` from a clean checkout at
the release commit, whose top layout is byte for byte that of D and E (the
final DEF's MD5 is the same), and CI's run of commit ae0bc5f on a clean
checkout, beside the top's release run (27 of 27 passed).

==========================  ===============  =======  =======  =======
figure                      1.0 (E4, run 5)  A        D, E     run 6
==========================  ===============  =======  =======  =======
top setup at SS, route      +7.1 ps          +3.7     +20.5    +20.5
top setup at SS, sign-off   +5.6 ps          -2.1     +22.6    +22.6
top hold at FF, sign-off    +4.4 ps          +4.1     +4.1     +4.1
flat setup at SS, func      0.0 ps           not run  not run  +23.7
flat hold at FF, func       +4.3 ps          not run  not run  +4.2
hold cells                  3,752            4,118    4,100    4,100
first route markers         0                0        0        0
nets routed again by ECO    1,924 and more   51       55       55
ECO stage, minutes          15 (idle)        3.3      3.4      2.9
CI, clean checkout          4,821 s          1,622 s  not run  1,667 s
==========================  ===============  =======  =======  =======

Hold cells by class at FF (``make hold-classes``), with those that the
routed wires do not need:

====================  =========  =========  =====
class                 1.0 (E4)   run 6      spare
====================  =========  =========  =====
register to register  1,969      2,166      872
operand input         1,095      1,079      24
scan shift            395        454        92
out of the SRAMs      151        250        250
leaf and drain        88         105        22
out of the tiles      53         45         45
other ports           1          1          0
total                 3,752      4,100      1,305
====================  =========  =========  =====

The top's worst setup path at sign-off is now ``op_tuser[16]`` into
``u_ingress.ready`` (+22.6 ps), and its worst hold a shift path into
``u_drain.read_pointer[1]`` (+4.1 ps at FF). The early branch gave the
ingress ends their own margin, but the operand class kept most of its cells,
which serve the 512 beat registers behind their clock gate, and the total
rose by 348, mostly in the register, scan and SRAM classes, where hold
repair at the tree stage padded ends that the routed wires do not need. No
run separated the branch's share of that rise. The early branch takes hold
margin from the paths out of the ingress registers, and they meet hold at
sign-off.

Not run: the ingress registers hung earlier than 30 ps, the beat registers
on an early branch of their own, and a give-back of the spare hold cells
off the setup paths.
