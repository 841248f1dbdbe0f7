.. Lock study table: printed by ``python3 model/lock_study.py`` in the release
   1.1 sources (``make eco-source`` writes them to
   ``build/cowslip_tr_eco1/source``), about five minutes at four processes.

Each row runs the reference model from a core reset over 50,000 blocks (20,000
at the fast-lock settings) of the loop study's source, at the signal timings
named. Timings are the source's start in sixteenths of a sample. The chosen
ones are the loop study's eight (0, 3, 5, 7, 16, 19, 21 and 23), on which the
run was chosen; the confirming ones are eight others (1, 2, 9, 11, 13, 17, 26
and 30) that played no part in the choice, and *both* is all sixteen. The lock rule does not act on the
loop, so release 1.0's set rule is replayed on the same phases. *Locked* counts
runs that end in lock. The lock time is the block of the last rise, as a mean
and (in brackets) the longest. An early rise is any rise that a fall follows.
*Longest lost run* is the longest run of phases inside that 15 phases outside
later undo, which any rule on run length alone must exceed. The fast-lock rows
use the bench's settings at two lanes: WINDOW 256, KP 0x00000DDD, KI
0x000002BF and LOCK_THRESHOLD 16,384 (*Register map* in the interface).

=========  ==========  ====  ================  ==========  =================  ===============  ==========  =================  ===============
settings   timings     ppm   longest lost run  1.0 locked  1.0 lock (blocks)  1.0 early rises  1.1 locked  1.1 lock (blocks)  1.1 early rises
=========  ==========  ====  ================  ==========  =================  ===============  ==========  =================  ===============
default    chosen      -200  983               8/8         6584 (7632)        9                8/8         10788 (11728)      0
default    chosen      +0    100               8/8         725 (1317)         0                8/8         4821 (5413)        0
default    chosen      +200  1218              8/8         6498 (8098)        5                8/8         10715 (12194)      0
default    confirming  -200  1240              8/8         6333 (7546)        7                8/8         10429 (11642)      0
default    confirming  +0    10                8/8         663 (1280)         0                8/8         4759 (5376)        0
default    confirming  +200  1136              8/8         7208 (8398)        9                8/8         11382 (12773)      0
default    both        -150  1636              16/16       5218 (8370)        15               16/16       9567 (12466)       0
default    both        -125  1964              16/16       4761 (6453)        18               16/16       8857 (10549)       0
default    both        -100  3875              16/16       3282 (5140)        11               16/16       7620 (9236)        0
default    both        -90   3879              16/16       1522 (4275)        3                16/16       5646 (8371)        0
default    both        -75   104               16/16       734 (1634)         0                16/16       4830 (5730)        0
default    both        -60   104               16/16       715 (1542)         0                16/16       4811 (5638)        0
default    both        +60   3307              16/16       1338 (4331)        3                16/16       6174 (8427)        0
default    both        +75   3868              16/16       2149 (4451)        7                16/16       6732 (8547)        0
default    both        +90   3870              16/16       2854 (5854)        11               16/16       7155 (9950)        0
default    both        +100  2706              16/16       3207 (5877)        14               16/16       7811 (9973)        0
default    both        +125  2094              16/16       4551 (6221)        19               16/16       8734 (10317)       0
default    both        +150  1649              16/16       5607 (7239)        17               16/16       9703 (11335)       0
fast-lock  chosen      -200  946               8/8         713 (2010)         1                8/8         5110 (6106)        0
fast-lock  chosen      -100  105               8/8         499 (746)          0                8/8         4595 (4842)        0
fast-lock  chosen      +0    100               8/8         525 (792)          0                8/8         4621 (4888)        0
fast-lock  chosen      +100  75                8/8         551 (818)          0                8/8         4647 (4914)        0
fast-lock  chosen      +200  990               8/8         1642 (2661)        6                8/8         5738 (6757)        0
=========  ==========  ====  ================  ==========  =================  ===============  ==========  =================  ===============

Every run of release 1.1 ends in lock with no early rise and no fall after
the last rise, on the chosen and the confirming timings. The longest lock
time at the default configuration is 11,728 blocks at -200 ppm, 5,413 at
0 ppm and 12,773 at +200 ppm, within 16,384 at each offset; at the fast-lock
settings it is 6,757 blocks. On the bench's own source, a table of 1,024
symbols, ``python3 model/make_cases.py --lock-times`` gives at most 7,349
blocks at the fast-lock settings (+150 ppm, eight timings at each of ten
offsets), and the cases stop with an error after 8,468 blocks. Release 1.0's rule gives 9 and 5 early rises on
the chosen timings at -200 and +200 ppm, as the loop study counts, and up to
19 over sixteen runs at the intermediate offsets. The longest lost run,
3,879 phases at -90 ppm, stays below the 4,351 phases of release 1.1's run.
