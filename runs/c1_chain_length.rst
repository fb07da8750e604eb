C1: chain length in the first CI trial
======================================

The CI steps were run on a clean copy of the tree (``bash .ci/run`` with an
empty ``HOME``). Model checks, the function checks and early sign-off passed.
The floorplan check of the placed bank failed:

::

    PASS full scan: 4326 scan flops, 0 other flops or latches
    FAIL chain length: 12 chains of own flops, longest 386, at most 350

The chain counts had been set before the first synthesis, at ``QUEUE_DEPTH``
16. With 4,326 flops a bank (at 24) and 11,435 at the top, the counts with 15%
spare are 15 chains a bank and 38 at the top, 158 top-level scan ports. After
the change the same check read:

::

    PASS chain length: 15 chains of own flops, longest 304, at most 350
    check_floorplan dde_bank: 20 passed, 0 failed

The whole CI script then passed in about 20 minutes (``4 passed, 0 failed``),
with the mutant check taking 515 s of it.
