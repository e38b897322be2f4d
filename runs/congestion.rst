=====================================
Congestion runs quick-0 to quick-3
=====================================

Run ``place-6`` did not route: a global route of its database overflowed by 274,467, almost all of it on
the horizontal layers M4 and M6 (see the placement record). These runs looked for the cause on the
netlist of ``place-6`` (44,110 cells after synthesis), with a quicker flow than ``make place``: global
placement without the timing and routability passes, ``repair_design``, legalization, and a global route
with the platform's 25% derating and three rip-up rounds, at four threads. The figures compare
floorplans with each other, not with ``place-6``.

Cause
=====

The usage map of quick-0 adds up the global-route guides in 6 um bins and divides by the raw track length
of each bin (no derating, M2 to M4 left out over the macros). Horizontal tracks were used to 96% of their
raw length over the whole block, vertical ones to 62%, so the block was short of horizontal tracks
everywhere, and most of all in the strip and over the macro columns, where M6 is the only horizontal
layer. The map's rows run from the north edge (top) to the south edge.

.. code-block:: text

   H usage % of raw capacity (macros block M2-M4)
    114 |:*@@@@@@@@@@@@@@@@@@@@@@%#**###%%##*+- |
    108 |=@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@#:|
    102 |=@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@#:|
     96 |+@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@#:|
     90 |+@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@@*:|
     84 |=@@@@@@@@@@@@@@@@@@@@@@@%@@%%%%%@@@#+=.|
     78 |.@@@@@@@@@@@@@@@@@@#@@@@@%@@@@@@@%#%=: |
     72 |.@@@@@@@@@@@@@@@@@@%@@@@@#@@@@@@@%#%=- |
     66 |.@%@@@@@@@@%@@@@@@@#@@@@@*%@@@@@@*+*-: |
     60 |.#%@@@@@@@@@@@@@@@@#@@@@@#%@@@@@@**+:: |
     54 |-+@@@@@@@@@%@@@@@@@*@@@@@*#@@@@@@*+-:: |
     48 |-%@@@@@@@@@%@@@@@@@*@@@@@*%@@@@@@+=-:: |
     42 |-#%#@@@@@@%#@@@@@@%+@@@@@+#@@%%@@=--.. |
     36 |-#%%@@@@@@%%@@@@@@%+@@@@@+#@@@@@@=:-.. |
     30 |:*#*@@@@@@#*@@@@@@#+@@@@@++@#%%%%:.:.. |
     24 |:*#*@@@@@@%#@@@@@@%+@@@@@++@%%%%%:.:.. |
     18 |:+*+@@%@%%**@@@@@@#-@@@@@=-%#%%%%:.... |
     12 |:**+@@@@@@++@@@@@@+-@@@@@--@%@@@@:..   |
      6 |:++=@%%%#%--@@@@@@--@@@@@--@%%%%%:..   |
      0 |.-==@@@@@@-=@@@@@@==@@@@@=-@@@@@@-:*** |

Three causes could be named from the map and the scripts. Placement at a density of 0.70 packed the
strip while parts of the channels stayed thin. The core grid's M6 straps (two of 0.288 um every 5.4 um)
crossed the macros, where they took about 14% of the only horizontal layer. And the strip, 28 um tall and
229 um wide, carried the whole block's horizontal traffic, with five equal channels of 12.96 um below it.

Fixes
=====

- quick-1: global placement at the platform's density of 0.60, and a macro grid with its own M6 straps at
  21.6 um, which stops the core's M6 straps at the macro halos.
- quick-2: quick-1 with routability-driven global placement. The placer stopped with "Routability
  finished. Reverting to minimal observed routing congestion, could not reach target" and the route was
  the same within 1%, so routability-driven placement stays off.
- quick-3: quick-1 with four outer channels of 8.64 um and the width left over (31.36 um) in the centre
  channel between the history and target-buffer groups, so that the middle of the strip, where the
  horizontal demand peaked, reaches down into the band and can use vertical tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Overflow
     - M4 use (derated)
     - M6 use (derated)
     - Wire length (um)
     - Horizontal use (raw)
     - Vertical use (raw)
   * - quick-0
     - as ``place-6``
     - 544,727
     - 121.3%
     - 107.9%
     - 1,689,501
     - 96.4%
     - 62.2%
   * - quick-1
     - density 0.60, M6 over macros at 21.6 um
     - 148,996
     - 88.0%
     - 87.0%
     - 1,157,178
     - 70.5%
     - 37.6%
   * - quick-2
     - quick-1, routability-driven
     - 147,734
     - 88.1%
     - 86.6%
     - 1,153,142
     - not drawn
     - not drawn
   * - quick-3
     - quick-1, centre channel 31.36 um
     - 62,037
     - 71.2%
     - 83.0%
     - 1,047,324
     - 62.3%
     - 34.0%

The horizontal map of quick-3 shows the strip below saturation, with M6 still full over the
target-buffer columns and over global macros 2 and 3:

.. code-block:: text

   H usage % of raw capacity (macros block M2-M4)
    114 | .:--====-=+++**++====+*#*+==++***==-: |
    108 |.==+*****+#%@@@@%%%%#%@@@@@%#@@@@@%%#+.|
    102 |.-=++++++=*#%%%%#####%%@@@%##%@@@@##*=.|
     96 |:=+*******#%@@@@%%%%%%%@@@%#%@@@@@%%#=.|
     90 |:-+*******#%%%%%%####%%%@@#*#%@@@@###=.|
     84 |:-+*=++++##*****%%%%%#*****#*****##+=:.|
     78 | :-:****#+-###%@+%%#*@#%@@@*@*%%#@=-   |
     72 | :-:###*#+-%%%@@*%%%#@@@@@@*@%%%%@=-   |
     66 | .-:##*##=-###%@+###*@#%%%@+%**###=:   |
     60 | .--%###%+-%%%@@*#%#*@@@@@@+@%#%%%=-   |
     54 |.:+-##*##=-%%%@@+##**@@@%@@+@**#%%=-.. |
     48 |:=*-###*#=-%%%@@+###*@@@%@@+@####@=+.. |
     42 |.-=-##***--#%%%@=***+@@@%%@=%####%=-.. |
     36 |.-::#####-:%%%@@+##**@@@@@@+@##%%@+*-- |
     30 |.:-:#****--##%%@=**++@@@%%@+%####%=+:: |
     24 |.:+-#*#**=-%%@@@=*#*+@@@@@@+@####%+-.. |
     18 |.:--**##%+-%%%@@=+***@@@@@@+%####%=:   |
     12 |.-=-%%##%*=@@@@@+####@@@@@@*@%%%@@=:   |
      6 |.--:**###=-%%@%@=****@@@@@@+@####%-.   |
      0 | .:-@@@@@==@@@@@=++++@@@@@@+@@@@@@-=-- |

Full flow on the new floorplan (place-7)
========================================

Run ``place-7`` built the quick-3 floorplan with ``make place`` (timing-driven global placement at a
density of 0.60, two repair passes) on the restructured RTL, whose cell area widened the core to
234.74 um. ``make congestion`` then routed it globally with the same derating and three rip-up rounds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              396120        208107           52.54%             2 /  0 / 19
   M3              527345        314946           59.72%             0 /  2 / 19
   M4              413976        186232           44.99%             2 /  0 / 289
   M5              515875        205683           39.87%             0 /  3 / 16
   M6              492527        297865           60.48%             3 /  0 / 903
   M7              462718         85693           18.52%             0 /  1 /  8
   Total          2808561       1298526           46.23%             7 /  6 / 1254
   Total wirelength: 872419 um

Against ``place-6`` the total overflow fell from 274,467 to 1,254 and the routed wire length from
1,413,441 um to 872,419 um. Horizontal tracks are used to 47% of their raw length and vertical ones to 28%.
Most of the remaining overflow is on M6 (903) and M4 (289). Part of the gain comes from the RTL,
which changed between the two runs, so the floorplan's share is the quick runs' figure above.

The share of each fix in quick-1 was not isolated. quick-3's floorplan is the one that the flow now builds.
The quick flow leaves out timing-driven placement, timing repair and the clock tree, so the overflow of the
full flow on this floorplan is recorded with its run. The maps were drawn with a scratch version of what
``make congestion`` now writes (``flow/congestion.tcl`` and ``scripts/congestion_map.py``).
