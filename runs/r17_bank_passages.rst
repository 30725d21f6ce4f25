Run 17: two passages through the bank block, a trial to global route
====================================================================

``make grt check-floorplan NUM_THREADS=3`` on a clean clone of ``c28a424``,
beside run 16, which ran the same netlist on ``c5ef4ea``'s floorplan.

Diagnosis
---------

Run 16's global route (the same as run 15's) ended at 2,718 overflow. Its
congestion report, binned by 100 um, puts 2,587 of it on vertical edges
and 2,622 on edges of zero capacity, in columns over the stacked bank rows
2 and 3 (y 2,634 to 3,018 um) and over the bottom row (y 2,340 to 2,531 um):

.. code-block:: text

   y\x   1800 1900 2000 2100 2200 ... 2700 2800 ... 3100 3200
   2900    98   84        56   98 ...   42   14 ...   56  112
   2400    70             28      ...   14

The nets there run between the two bank channels, or from the lower
channel south: the read words of banks 1 and 3 (``bank_rdata[211]``,
``[215]``, ``[216]``, ``[80]``) into the byte select, the write data from
the lower channel up to the pins of banks 1 and 3, and the byte select's
own gates, which synthesis builds as one tree over all 64 bytes and the
placer spreads over both channels and the area south of the block. The
memories leave no vertical track over them, the only passage south was the
40 um gap between the columns, and the east column stood flush with the
core's east edge, so the global router gave up and crossed the memories.

Change
------

* the gap between the bank columns is 100 um (40);
* a strip of 60 um stands between the east column and the core's east
  edge, and the map and bundle state stack moves west with the column;
* rows 2 and 3 stand 5.22 um apart (1.44), more than the 1.8 um that
  their wells need (NW.b1, 780 markers in run 14's DRC).

The block's west edge moves from x 1,705.9 to 1,586.4 um.

Result
------

.. code-block:: text

                               run 16 (c5ef4ea)   run 17 (c28a424)
   placed setup (ns)                0.000              0.000
   global route overflow            2,718                 78
     vertical / horizontal      2,587 / 131            65 / 13
   demand (track units)         1,728,927          1,738,375
   wirelength (um)             15,447,981         15,516,316
   setup at global route (ns)      -4.129             -3.832
   TNS at global route (ns)       -261.79            -173.11
   floorplan check                 passes             passes

Timing at global route is read with both corners loaded, where the
forwarded clocks mix them, and no repair runs there; the routed figures
come from the ECO stage. The 78 overflow left lies around the gap at the
lower channel (y 2,600 um).

The clone then went on to detailed routing at three threads, beside run
16's sign-off. The router's first two iterations left 86,200 and 42,910
violations, against run 16's 99,790 and 48,714 at twelve threads; the
clone was stopped during the third, so the floorplan's end figure awaits a
whole run. The floorplan of ``c28a424`` (with ``2adc78a``'s well
gap in the south-east column too) is the next whole run's.
