Run 30: make signoff on a clean checkout repeats run 27
=======================================================

``make signoff NUM_THREADS=12`` on a clean clone of ``d552f0f`` (cores 0
to 11), started to rebuild run 28's layout and sign-off from committed
files alone, since run 28's build folder was lost with the machine. Its
RTL is that of ``0f0e468`` and its flow that of ``43dcb16``, so every stage
up to the route is run 27's, and the ECO's try and first mending round are
the two stages that run 28 put in place by hand.

Stages
------

Each figure below equals run 27's; only the times differ. For the first
45 minutes a CI test shared the machine on cores 12 to 14; the router ran
alone.

.. code-block:: text

   stage                   seconds (run 27)   figure
   synthesis                    111      78   84,792 cells
   floorplan                     13      10
   power grid                    23      18
   scan                           6       5   18,122 scan flops
   global placement           1,131     503   634 spare groups, 18 of them off the 100 um grid
   placement                  1,430     869   setup wns -0.027 ns
   clock tree                   448     286
   shift hold                   296     167
   first global route         1,289     780   overflow 0 after 14 rip-up iterations, wire 15.48 m;
                                              setup -1.598 ns before repair, -0.308 ns after
   hold delays                  131      78   41 hold endpoints, 46 delay cells; 2,140 diodes, 206 jumpers
   last global route            481     299   setup 0.000 ns, slow hold 0.006 ns; decap on 75.0% of
                                              free sites (107,354 cells)
   detailed route             9,654   5,963   0 violations after 15 iterations; 482 nets over the
                                              antenna rule

The router's violations after each iteration were run 27's, one for one:

.. code-block:: text

   iteration     0        1       2      3     4    5    6    7    8   9  10  11  12  13  14
   violations  143,796  86,345  79,749  5,422  740  300  225  200  143  49  21  11   5   5   0

So at a fixed thread count the flow repeats on a new machine up to the
routed database. To the router, the stages took 89 minutes here against 52
in run 27, and the router 161 minutes against 99, so a clean-checkout
``make signoff`` on this machine would take longer than the seven hours
estimated from run 27.

State when recorded
-------------------

The ECO's try (``flow/eco.tcl``) was in its router pass. Up to there it
repeated run 27's try: the extracted route read setup -0.566 ns (tns
-11.72 ns) and hold -0.281 ns at the slow corner, and the try placed 23
delay cells and routed 639 nets again. Its router then read 53,604 and
11,271 violations after its first two iterations (run 27's record gives
only its last). The rest of the try, the two
mending rounds, the GDS, the hand-off views and the sign-off had not run,
so this run gives no sign-off figure yet. Whether the try and the first
round come out as the databases that run 28 put in place stays open until
they do.
