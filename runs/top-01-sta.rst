Top placement re-timed with the corrected flow constraints
==========================================================

The top-01 placement was timed again in OpenROAD (slow corner, placement
parasitics, ideal clocks) with the functional constraints as they now stand:
scan ports at 300 ps, a zero input delay on ``rst_n`` for its bound, and,
in the flow only, no setup check from ``scan_en``, whose setup the shift
mode times at 10 ns. The placement itself was not redone.

=================================  ===========  ===========
figure                             top-01       re-timed
=================================  ===========  ===========
WNS after detailed placement (ps)  -2,738       -120.2
TNS after detailed placement (ps)  -23,813,200  -1,527
=================================  ===========  ===========

The worst paths now start at the sample port's inputs::

   u_sample_port.slots_used[1]$_SDFFE_PN0P_/D   853.53  973.72  -120.19 (VIOLATED)
   u_sample_port.slots_used[2]$_SDFFE_PN0P_/D   852.41  964.07  -111.67 (VIOLATED)
   u_sample_port.smp_ready$_SDFF_PN0_/D          855.00  958.33  -103.33 (VIOLATED)
   u_engine2/scan_in[0] (btc_engine)             801.54  883.75   -82.21 (VIOLATED)

``smp_valid`` arrives 320 ps after the clock, crosses 256 ps of repeaters
from its pin at the west end of the north edge to where the placer put the
sample port, and then feeds the slot count through five gates. The
specification has every top port registered within 20 um of its pin; the
sample port does not yet register ``smp_valid`` ahead of its slot logic, and
nothing holds the port logic near the pin. The fix is an input register
stage at the pin (with ``smp_ready`` reserving a slot for the beat in it)
and a placement region for the sample port at the west end. The top is
therefore 75 ps short of the -45 ps target; this was not rerun in this
session.
