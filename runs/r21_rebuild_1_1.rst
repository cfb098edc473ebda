R21: release 1.1's layout rebuilt from its commit
===================================================

Release 1.1 (R20) was built again from its commit, to show that the commit alone still gives the
released layout. A clean clone of commit 732fd8e, with ``build/`` an empty folder, ran
``make bank-final top-final`` (no sign-off) on the machine of this session, in 5 minutes 27
seconds from 04:18 UTC. Both level flows ended with status 0.

The four base files equal the digests of ``runs/base_layout.sha256`` byte for byte::

    4966702c61dfdff4c25a978f4d1e293e2aa1e57f9b2c2498ab23d8a8523e54d8  build/journal_bank/6_final.def
    ce80e082a80375f10dddd3d034c3ac13331a4de820f036a5a733091f97bbb899  build/journal_bank/6_final.gds
    8f322a1d13f73d3cefa8c5e696c163e235133020d4111e0c6e2745d25ab01542  build/journal/6_final.def
    a2fdbe4ae4798d1489a0bda0c9971613d96e503fa7d7208569abd50e86993ec8  build/journal/6_final.gds

Release 1.1 therefore builds from its commit (this run). Release 1.0 (R13, commit 4be6376) was not
rebuilt here; the last run that showed it buildable is R13 itself.
