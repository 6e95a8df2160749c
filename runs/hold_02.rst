Hold cell recovery, trial layouts
=================================

The census of release 1.3 (record ``hold_01``) named four causes: shift paths between neighbors
on other leaves, inputs whose budgets count from the mean with the whole tree derated on one
side, lane outputs launched early at FF, and skew between gated branches. Each trial below
rebuilt the top from its clock tree step, or from its floorplan where a setting of the floorplan
stamp changed, on release 1.3's lane unless the table says otherwise, with four threads on
cores 0 to 3. Counts are the flow's own, the setup slack the flow's at SS on its final
extraction (sign-off reads the W data path 4 to 6 ps lower). Trial L was also timed by
``signoff run --only slack,clocks,electrical`` and the chosen layout Q by ``--only slack``
(its clocks check was stopped, since the clean run of record ``make_signoff_05`` rebuilt the
same layout and ran it).

Shift paths
-----------

The top's chains are stitched again after its tree, each keeping its registers and ports.
Ordered by a walk of the tree (trials A and D), the shift-path cells fell from 5,750 to about 50,
but the walk leaves steps of up to 400 um between branches, and sign-off times shift paths in
the func mode at the core clock: on trial L the step from ``scan_in[17]`` into the first register
failed setup by 498 ps at SS and a step into ``u_nbr_east.out_data[233]`` by 388 ps. Leaving the
shift paths' setup out of the layout's timing (trials H to L) only hid them. A snake over the
centres of the registers' leaf clock nets, as the lane has done since its first release, keeps
the steps short and the chain's ends at the west edge, and left 446 cells on shift paths (Q).

Inputs and over-fixed cells
---------------------------

Three attempts went at the inputs' need and at cells that the final timing does not need:

- Trials F to H fed the leaf buffers and clock gates whose registers all capture an input, with
  setup to spare, from one level higher, aiming 30 ps ahead of the mean and never beyond 40 ps,
  inside the 47.2 ps allowed at port registers. Moving leaves inside a gated branch one at a time
  loaded the gate's output until later groups came 190 ps late; moving whole branches (G) and
  limiting the loads per feed left 9 to 12 groups moved and cost the AXI read skid its setup
  (+10.5 ps). The counts did not fall below the spread of unchanged layouts.
- Trial I gave the same registers a clock latency target of -30 ps and let the tree builder
  build it as skew. The tree grew from 34.7 to 42.2 mm of wire and 13,213 hold cells came.
- On trial J, cells of the clock tree step on the AXI write path still had 108 ps of hold slack
  at SS on the extracted layout while their delay took that path's setup. Taking out every cell
  whose paths keep 17 ps without it found 37 cells on the global routes (K) and 27 on the
  extracted routes (L), so the excess is seen only after the last repair. The step on the
  extracted routes stays in the flow.

Lanes and gated branches
------------------------

A lane tree of LVT cells, with the lane clock gates in the top LVT too (O), took the hold cells on
lane outputs from 2,678 to 1,176 and the lane's own from 1,336 to 1,032. The four clock gates of the
producer path, fed from one leaf (P), took the top to 8,549. The last repair's setup aim went from
5 to 22 ps (Q), since P ended at +5.5 ps. Leaving the write distribution's lane gate out of the
shared leaf (R), whose branch spreads over the die, gave 9,087.

.. code-block:: text

   trial  change                                              hold cells  setup SS ps
   1.3    release 1.3 (make_signoff_04)                          14,738        +22.7
   A      chains in a walk of the tree, nearest branch first      6,656        -10.2 (scan_out[18])
   D      walk with the east branch first                         8,887         -5.6 (shift step)
   F      D, input registers fed one level up                     7,533        -36.5 (shift step)
   G      F, whole branches moved                                 9,966        -28.1
   H      G, shift setup left out of the layout's timing         10,426        +10.5
   I      input registers ahead by the tree builder              13,213         +7.2
   J      D, shift setup left out                                 9,537         +7.4
   K      J, over-fixed cells out on the global routes            9,707        +26.6
   L      J, over-fixed cells out on the extracted routes         9,665        +24.7 (sign-off fails shift steps)
   N      snake over leaf centres, L's step, shift setup timed   10,244        +19.4
   O      N, LVT lane tree and lane clock gates                   9,534        +13.4
   P      O, producer path gates on one leaf                      8,549         +5.5
   Q      P, last repair aims at 22 ps of setup                   8,549        +21.0 (sign-off +16.8)
   R      Q without the write distribution's lane gate            9,087        +23.1

Between layouts that differ by a few cells, the last repair on the extracted tree placed 1 to
4,000 hold cells, so differences of 1,000 cells between trials are within that spread and only
the shift-path and lane-output classes moved by more. Q was chosen. Its sign-off timing gave
+16.8 ps of setup at SS and +13.9 ps of hold at FF in every mode.

What was not done
-----------------

The hold cells stay over the goal of 7,369 at the top; the inputs (about 4,700 cells in
``make_signoff_05``) and the paths from the producer skid through the write distribution
(about 1,850) keep most of them. No trial of an
early port clock was kept, and none was timed by sign-off's clocks check. The trials' counts come
from single layouts, not from several seeds.
