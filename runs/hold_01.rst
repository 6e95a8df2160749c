Census of hold cells and clock trees, release 1.3
=================================================

``make hold-census`` ran on the layouts and sign-off parasitics of record ``make_signoff_04``
(release 1.3, commit ``ef2a3b3``), with the census scripts of commit ``7cf40ac``. Each level
took one OpenROAD session a corner on two threads, about 8 minutes in all. Every hold cell
(the cells that hold repair names ``hold``) is given the class of the worst func-mode hold
path through it at FF, found from its start and end points. Every cell of both levels found a
class, and every one lies on a path that the func mode times, so none serves a path that only
the shift mode times.

Hold cells by class
-------------------

.. code-block:: text

   top                    cells  delay ps   lane                     cells  delay ps
   scan shift (SI pins)    5750   94814.2   write side inputs          560    8869
   lane to top             2678   61079.3   spill and fill inputs      242    3483
   producer inputs         1934   57955.5   scan shift (SI pins)       223    3797
   register to register    1647   23416.2   register to register       159    2050
   AXI inputs              1265   34442.2   SRAM pins                  104    1375
   neighbor bus inputs     1159   37644.3   read side inputs            36     633
   SRAM pins                265    4837.0   scan inputs                 12     192
   consumer inputs           36     666.5
   scan inputs                4     112.8
   all                    14738  314968.0   all                       1336   20399

No hold cell serves an output, the ring or a path from the top into a lane. Of the top's cells,
7,141 were placed by the clock tree step, 559 on the global routes and 7,038 by the last repair
on extracted parasitics (the flow's logs).

What the paths needed
---------------------

The need before repair is each endpoint's worst hold slack with the delay of the hold cells on
that path taken out (the load change of a removed cell is not counted). The parts of each
check are the session's own, at FF, in ps:

.. code-block:: text

   class, path               launch  its derate  capture  its derate  common  hold  clock to  data  before
                                                                      path    time  output          repair
   neighbor bus in, worst     359.4     -18.9     421.3      20.1       0.0   -5.5      0.0   87.3   -60.2
   AXI inputs, worst          359.4     -18.9     419.6      20.0       0.0    6.3      0.0   93.9   -57.5
   producer inputs, median    359.4     -18.9     405.6      19.3       0.0    7.9      0.0  100.6   -29.8
   lane to top, worst         130.5      -6.9     415.6      19.8      11.5    7.1    218.4  101.6   -52.3
   scan shift, worst          357.5     -18.8     430.8      20.5      16.5    5.7     39.8   91.5   -30.4
   register to register, w.   344.2     -18.1     402.7      19.2      25.0    7.5     35.6   55.8    -8.2

- Inputs. A port's delay counts from the early arrival of the reference register, which
  stands at the mean, and the capture register is timed late, with no common path between
  them, so the two derates alone take about 39 ps at FF. The 8 ps uncertainty, the library
  hold time and the capture register's place in the tree (up to 20 ps after the mean) make up
  the rest: a median need of 30 ps at the producer, 36 ps at AXI and 47 ps on the neighbor bus.
- Lane to top. A lane's clock pin is fed 226 to 246 ps ahead of the top's mean arrival at FF
  and 364 to 390 ps at SS, and the lane's own tree lies inside its model's clock to output
  (218 to 231 ps at FF), so a lane output is launched from a different branch with only 11.5
  ps of common path. The lane's RVT tree shrinks from SS to FF by a factor of about 0.55 and
  the top's LVT tree, with more of its delay in wire, by about 0.62, so a lane that is balanced
  at SS launches early at FF.
- Scan shift. The chains of the top are stitched by location before the tree exists and were
  never ordered again, so 4,527 of the 14,078 SI pins hang on another leaf, often under another
  clock gate, than the register before them: up to 73 ps of skew at FF between neighbors. Most
  of these cells were placed by the last repair, on the extracted tree. The lane orders its
  chains leaf by leaf after its tree, and only 223 of its cells serve SI pins.
- Register to register. Paths between two gated branches of the top (the producer skid entries
  into the write distribution, for example) see up to 40 ps of skew.

Clock trees
-----------

.. code-block:: text

   level clock corner  registers  levels  buffers  min / mean / max ps       skew  port register offset
   top   clk   FF          13995  20-22     766    369.6 / 386.3 / 410.9     41.3  -11.3 to 15.1 ps
   top   clk   SS          13995  20-22     766    599.4 / 622.7 / 662.2     62.9  -12.8 to 19.6 ps
   lane  clk   FF           7312   7-8      706    166.9 / 178.0 / 189.3     22.4   -8.0 to 11.4 ps
   lane  clk   SS           7312   7-8      706    309.2 / 327.6 / 358.5     49.3  -16.2 to 30.9 ps

The top's depth is set by the lanes: a lane's own tree takes about 330 ps at SS behind its pin,
so the top's register tree starts three buffers after the lane feeds and runs 19 more levels
to its leaves, where 460 of the top's 493 clock gates stand.

Not done
--------

The need before repair is computed, not measured in a session with the hold cells removed.
The shift mode was not timed, since every cell lies on a func path. The census reads the
kit's sequential Liberty files, while sign-off reads its own copies with some conditions
removed; whether that changes a hold check was not looked into.
