.. Lock study table: printed by ``python3 model/lock_study.py --processes 3`` in
   release 2.1's sources (``make lp-source`` writes them to
   ``build/cowslip_tr_1200_lp/source``), about two and a half hours at three
   processes.

Each row runs the reference model of release 2.1 at the default
configuration from a core reset over 60,000 blocks, at one offset, for all
32 start timings (sixteenths of a sample) on each of ten symbol tables of
8,192 symbols (seeds 1 to 10 of the loop study's source), 320 runs a row.
*Locked* counts runs that end in lock, the mean and longest lock times are
the block of the first rise, and *other* counts runs with any rise but one
or with a fall. *Undone run* is the longest run of phases inside that 15
phases outside later undo, and *largest mean* the largest mean of ``|e|``
after the first rise. The lock rule does not act on the loop, so the
per-phase comparison of release 2.1's earlier layouts (``|e|`` below
16,384, run 12,543) is replayed on the same phases in the last two columns.

====  =========  =========  ============  =====  ==========  ============  =========  ==============
ppm   locked     mean lock  longest lock  other  undone run  largest mean  old other  old undone run
====  =========  =========  ============  =====  ==========  ============  =========  ==============
-200  320/320    24,393     28,601        0      0           4,224         0          3,685
-175  320/320    23,056     24,675        0      445         4,174         0          3,465
-150  320/320    22,517     24,183        0      0           4,104         0          5,040
-125  320/320    21,706     23,653        0      0           4,247         0          3,164
-110  320/320    21,244     23,397        0      0           4,188         0          8,326
-100  320/320    20,743     22,908        0      921         4,062         0          8,327
-90   320/320    20,375     22,839        0      209         4,080         0          7,062
-75   320/320    19,732     22,316        0      0           3,995         0          7,766
-50   320/320    18,428     21,281        0      199         4,297         0          538
-25   320/320    17,203     20,051        0      0           4,758         0          587
+0    320/320    16,742     18,151        0      729         4,998         0          721
+25   320/320    17,130     20,112        0      1,604       4,787         0          1,127
+50   320/320    18,361     21,646        0      1,506       4,449         0          4,352
+75   320/320    19,729     22,647        0      1,313       4,043         0          4,732
+90   320/320    20,464     23,494        0      805         4,131         0          4,258
+100  320/320    20,768     23,446        0      872         4,179         0          3,120
+110  320/320    21,260     23,343        0      1,448       4,298         0          2,618
+125  320/320    21,839     24,128        0      723         4,181         0          3,520
+150  320/320    22,498     25,334        0      2,099       4,092         0          3,155
+175  320/320    23,213     29,494        0      2,235       4,193         0          5,205
+200  320/320    24,601     28,680        0      1,854       4,070         0          2,407
all   6720/6720  20,762     29,494        0      2,235       4,998         0          8,327
====  =========  =========  ============  =====  ==========  ============  =========  ==============

The longest undone run is 2,235 phases (seed 6, +175 ppm, timing 14/16), and
the latest lock 29,494 blocks (seed 6, +175 ppm, timing 15/16). Every run
ends in lock with one rise and no fall, and a replay of the mean rule from
the phases agrees with the model's lock in every run (run lm-study-1).
