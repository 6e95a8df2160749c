Hold cells of the last repair, and its setup aim
================================================

Release 1.4 (record ``make_signoff_05``) left the top with 8,549 hold cells against the goal of
7,369, and the flat timing read +14.4 ps of setup at SS on the W data path, under the bar of
+15 ps. Both came from the last repair on the extracted routes. Each trial below started from
that run's routed top (its ``routed.odb`` and lane, copied) and redid only the trim and the last
repair, with four threads on four cores, so that every difference is the repair's alone. The flat
timing ran in the func mode at SS and FF on each trial, and ``signoff run --only
slack,electrical`` on trials E, G and H (trial C's was stopped when D replaced it).

Causes
------

The W data path from ``axi_wready`` held two cells of the clock tree step,
``hold30693`` (``HB1xp67``, 57.6 ps at SS and 30.8 ps at FF) and ``hold29190``. The trim of
the routed layout takes out a cell where its paths keep 17 ps of hold without it, but it took
the cell's delay at SS from the hold slack at FF, where the worst hold path lies. A cell counted
at twice its FF delay seldom went: 99 of 7,133 on release 1.4's top.

The last repair then added 1,515 hold cells, although only 40 ends missed its 12 ps margin: by
default it also pads ends that meet the margin. Trial C judged the trim at each corner with that
corner's delay and took out 1,128 cells, and the repair put 2,712 back. Of those taken out, two
cells on one path could both go, since each one's slack counts the other as staying; the worst
hold slack after the trim fell from +7.7 to +1.5 ps. Trial D takes out only the one with more
slack left of two cells that reach each other through logic (1,065 cells, +7.7 ps after the
trim). The layout scripts have kept the repair on the global routes to ends that miss since
routing record 1, for the same reason.

Sign-off counts the port budgets from the register nearest its own mean clock arrival. For these
layouts that is ``u_write_dist.head_data[330]``, on the producer path's shared leaf, at 585.7 ps
at SS, where the layout session picks ``u_tile_manager.commit_data[10]`` at 568.6 ps. Input paths
therefore read 7 to 8 ps less in sign-off than in the repair, and the aim of 22 ps left
``cons_ready`` into the consumer port at +15.4 ps in sign-off once the hold cells had gone from
the W data path.

Fix
---

The trim now judges each corner's slack against that corner's delay of the cell on the same
path, and of two hold cells on one path it takes only the one with more slack left. The last
repair mends hold only at ends that miss its margin, which stays 12 ps; the trim's 17 ps and the
hold margins of the other steps are unchanged. The repair aims at 30 ps of setup instead of 22.

.. code-block:: text

   trial  trim                          repair of hold    aim   taken  added  hold cells  repair SS  flat SS  flat FF hold  sign-off SS / FF
   1.4    SS delay against FF slack     pads every end     22      99  1,515       8,549      +21.0    +14.4         +12.1     +16.8 / +13.9
   A      as 1.4                        pads every end     26      99  1,518       8,552      +21.8    +14.9         +12.1     -
   C      each corner                   pads every end     22   1,128  2,712       8,717      +23.0    +18.1         +12.1     stopped
   D      each corner, one per path     pads every end     22   1,065  2,552       8,620      +24.4    +19.5         +12.1     -
   F      as 1.4                        ends that miss     22      99     43       7,077      +21.7    +17.1         +12.1     -
   E      each corner, one per path     ends that miss     22   1,065     43       6,111      +23.3    +20.0         +12.1     +15.4 / +9.1
   G      as E                          ends that miss     26   1,065     43       6,111      +26.8    +23.5         +12.1     +18.1 / +9.1
   H      as E                          ends that miss     30   1,065     43       6,111      +30.6    +27.3         +12.1     +23.6 / +9.1

Setup is in ps at SS, hold in ps at FF. "Repair SS" is the repair's own reading on its last
extraction, the flat columns are the func mode of ``make flat-timing``, and sign-off's are the
worst of every mode. A trial with the repair's option to route a round for any gain gave trial
A's figures to the last digit. Trial H's 104 resized cells put the SLVT share at 8.37% (E 8.27%).

Trial H is the flow of release 1.4 from commit ``a6d24f6`` on (the repair's option in
``17597ab``). Hold at FF in sign-off fell from +13.9 to +9.1 ps, above the bar of +5 ps, since
the ends now keep the repair's 12 ps and little more. The electrical check passed on E, G and H
(19 of 19 items). These are trials on one routed layout; the clean run of record
``make_signoff_06`` builds the whole flow again and gives the release's figures.
