R09: query and drain timing at 20 entries
=========================================

The paths of R08 were restructured in the RTL (specification, section Query pipeline):

- The drain engine hands the index two done candidates, the command on the drain port and the
  discard, each with the blocks of its original range. Entries and the overflow filter form
  both outcomes, and ``sent`` (so ``dr_ready``) only selects at the flops.
- The compare terms are formed from ``rq_*`` ahead of the query register, one copy for every
  four entries, and each entry compares with two 10-bit differences.
- The newest match is one flat priority pick, and the overlap stage forms its results for both
  orders of the range ends.
- The serve hold takes the oldest of its nine candidates by pairwise compares and a one-hot
  select.
- The framer finds a sector's last beat from its own command registers.

The outputs of the new and the previous RTL were compared cycle by cycle in a side-by-side run
of all twelve bench runs: no difference. That harness is not part of the project. A fault
planted in the serve slot gave differences, so the comparison was live. Both protocol models
still end on "No error found" (ring 79 s, index pipeline 235 s of the 300 s budget).

=======================  ==============  ==============
Figure (placement)       R08             R09
=======================  ==============  ==============
Setup WNS, SS            -143.7 ps       +42.3 ps
TNS                      -60,849.8 ps    0
Hold, SS                 5.9 ps          20.5 ps
Cells, synthesis         35,650          37,053
Cells, placed            43,487          45,117
=======================  ==============  ==============

The closest paths are now ``rq_lba`` into the compare copies (+46 ps), ``rq_count`` to the
query's last block (+59.6 ps) and the serve hold (+42.3 ps).

Two weaknesses stand. The hold select is exact only while live slots lie less than 128 apart,
which the ring size guarantees but nothing checks. The compare is exact because an entry whose
upper bits match lies within 190 sectors of the query, which is derived in the specification
but not proved.

The bench run ``+test=index`` failed at 20 entries with both the new and the previous RTL, on
checks that assumed 12 entries. That was a fault of the test (run R10).
