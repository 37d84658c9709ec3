Re-layout of the status crossing change (in progress)
=====================================================

The RTL change of commit 0bb1a8a touches only the top's control block: the
status snapshot keeps its value through a core reset, and the synchronizers
of each domain's reset into the other and the status sender's acknowledge
synchronizer take no reset. The routed databases of the previous RTL were
lost with the machine (release-01), so no ECO of a frozen database was
possible, and both levels are built again from synthesis in an empty build
folder, on a clean clone.

The engine's stages up to its tree ran first, as ``make signoff`` runs them
(``make NUM_CORES=8 engine-cts``), from commit 1db4cce, started at 08:31:24
UTC. The RTL change and the records after it leave every engine stage input
unchanged (``git diff 1db4cce`` is empty on ``rtl/engine``, ``rtl/common``,
``rtl/macros``, ``flow``, ``constraints``, ``scripts``, ``designs``,
``Makefile`` and the engine's sign-off files), so the same checkout is then
brought to main's head and goes on from its stamps. The engine's tree
setting in its ORFS configuration changed to 30.45 ps in 1db4cce, which
changes the stage's input hash and not its command line.

Schedule
--------

The tree stage ended at 09:40:58 UTC after 60.7 min on 8 threads, with the
figures of engine-15 and release-01 (37.2 ps of port skew after its second
balancing pass, 26.1 ps after the third), where release-01's took 154.2 min.
This machine runs the stages about 1.6 to 2.5 times as fast as the last
one did (engine-place 6.7 min against 12.1). ``make signoff`` was then
started in the same checkout at d443bb5, at 09:45:38, and took the stages up
to the tree from their stamps. Before it, a start of the later stages alone
ran twice side by side for about half a minute, through a fault of the
launching script, and was stopped before any stage finished; a single
start after it finished ``engine-views`` (27 s, alone on the machine) and was
stopped for ``make signoff``, which kept that stamp. The times below are release-01's, scaled by
1.8.

======================  =======  ========  ==============
stage                   threads  expected  expected start
======================  =======  ========  ==============
engine-grt              3        20        09:46
top-place               3        13        09:50
engine-route            12       47        10:06
top-cts                 3        24        10:03
top-grt                 3        26        10:27
top-route               12       101       10:53
engine-final            3        7         10:53
engine-eco              12       35 - 85   12:34
engine-handoff          3        5         13:10 - 14:00
top-final               3        7         12:34
top-eco                 12       70        13:15 - 14:05
top-signoff             12       25        14:25 - 15:15
own checks              3        15        14:50 - 15:40
======================  =======  ========  ==============
