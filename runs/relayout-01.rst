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

Order of the stages
-------------------

The top's detailed route takes about three hours and would end after this
machine session, so it is left to the next session, and the route lock goes
to the engine first: its route, its ECO, then its hand-off views and its
sign-off with the release bars, beside the top's stages up to its global
route. These are the make targets and settings that ``make signoff``
passes (3 threads a stage, 12 for each detailed route or ECO), without
``ROUTE_ORDER``, under which the engine's ECO waits for the top's route.
The order changes no stage's inputs. The next session runs ``make signoff``
in the same checkout, which takes every finished stage from its stamp.

======================  =======  ========  ==============  =====================
stage                   threads  expected  expected start  basis (release-01)
======================  =======  ========  ==============  =====================
lib to engine-place     8        9         08:31           measured here
engine-cts              8        154       08:40           154.2
engine-grt              3        36        11:15           35.9
top-synth to top-place  3        35        11:15           34.5 with the views
engine-route            12       84        11:51           84.0
top-cts                 3        44        11:50           43.9
top-grt                 3        47        12:34           47.0
engine-final            3        12        13:15           11.6
engine-eco              12       60 - 150  13:27           first route 55 min
engine-handoff          3        10        14:30 - 16:00   engine-14 (7 on 8)
engine-signoff          3        30        after handoff   engine-14 (20 on 8)
top-route               12       182       next session    182.1
======================  =======  ========  ==============  =====================
