.. Lock study table: printed by ``python3 model/lock_study.py --processes 5`` in
   release 2.1's sources (``make lp-source`` writes them to
   ``build/cowslip_tr_1200_lp/source``), about an hour at five processes.

Each row runs the reference model of release 2.1 at the default
configuration from a core reset over 40,000 blocks, at one offset, for all
32 start timings (sixteenths of a sample) on each of ten symbol tables of
8,192 symbols (seeds 1 to 10 of the loop study's source), 320 runs a row.
The lock rule does not act on the loop, so the run of releases 1.1 and 2.0
(4,351) and release 2.1's (12,543) are replayed on the same phases.
*Locked* counts runs that end in lock, the mean and longest lock times are
the block of the last rise, and *other* counts runs with any rise but one
(a rise that a fall follows). *Longest lost run* is the longest run of
phases inside that 15 phases outside later undo.

====  ================  ============  ==========  =============  ===========  =============  ===========  ==============  ============
ppm   longest lost run  4,351 locked  4,351 mean  4,351 longest  4,351 other  12,543 locked  12,543 mean  12,543 longest  12,543 other
====  ================  ============  ==========  =============  ===========  =============  ===========  ==============  ============
-200  3,685             320/320       11,667      17,487         0            320/320        19,859       25,679          0
-175  3,465             320/320       10,670      14,189         0            320/320        18,878       23,853          0
-150  5,040             320/320       9,982       15,668         2            320/320        18,227       23,860          0
-125  3,164             320/320       9,181       12,871         0            320/320        17,373       21,063          0
-110  8,326             320/320       8,868       12,732         12           320/320        17,186       20,924          0
-100  8,327             320/320       8,031       12,730         20           320/320        16,723       20,922          0
-90   7,062             320/320       6,471       12,732         37           320/320        15,049       20,924          0
-75   7,766             320/320       5,264       12,736         17           320/320        13,692       20,928          0
-50   538               320/320       4,818       5,747          0            320/320        13,098       23,854          0
-25   587               320/320       4,814       5,688          0            320/320        13,006       13,880          0
+0    721               320/320       4,839       5,833          0            320/320        13,031       14,025          0
+25   1,127             320/320       4,942       8,773          0            320/320        13,172       19,585          0
+50   4,352             320/320       5,830       11,446         1            320/320        14,077       19,638          0
+75   4,732             320/320       7,298       11,553         2            320/320        15,602       23,855          0
+90   4,258             320/320       7,774       12,737         0            320/320        15,966       20,929          0
+100  3,120             320/320       8,068       13,033         0            320/320        16,309       23,855          0
+110  2,618             320/320       8,410       13,032         0            320/320        16,617       21,224          0
+125  3,520             320/320       9,342       12,734         0            320/320        17,553       20,926          0
+150  3,155             320/320       10,093      13,211         0            320/320        18,393       23,857          0
+175  5,205             320/320       10,905      15,684         1            320/320        19,139       23,876          0
+200  2,407             320/320       11,900      19,761         0            320/320        20,092       27,953          0
====  ================  ============  ==========  =============  ===========  =============  ===========  ==============  ============

The longest lost run is 8,327 phases (seed 6, -100 ppm, timing 2/16), and
the run of 12,543 is 1.51 times that. Every run ends in lock with one rise
and no fall; the run of 4,351 rises and falls in 92 of the 6,720 runs.
