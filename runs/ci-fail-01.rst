CI checks on bad inputs
=======================

Each check of ``flow/scripts/ci_checks.tcl`` and ``scripts/check_floorplan.py``
was run once on a deliberately broken copy of the engine-02 databases or of
the engine constraints. The copies were made by short OpenROAD scripts in a
scratch folder outside the checkout, and each check was run through
``make run`` of the flow with ``RESULTS_DIR``, ``CI_DATABASE`` or ``CI_SDC``
pointed at the copy. Every run exited with status 2 from make.

===============================  ==========================================  ======================================
bad input                        how it was made                             result
===============================  ==========================================  ======================================
constraint that matches nothing  ``set_input_delay`` on ``ld_dta*``          constraints check failed
unconstrained endpoints          the two ``set_output_delay`` lines removed  endpoint check failed (75 endpoints)
macro overlap, outside the core  u_channel_b moved onto u_channel_a,         macro, check_placement and supply
                                 u_extrinsic_x moved to the die origin       checks failed
cell off its supply              one cell's VDD pin disconnected             supply check failed
broken grid                      every VDD via above M5 removed              supply check failed (PSM-0069)
floorplan                        u_channel_a turned to MX, one scan input    floorplan check failed, 15 problems
                                 disconnected, ld_valid moved south
routing layer setting            ``MAX_ROUTING_LAYER=M7`` on the engine      floorplan check failed
utilization                      a third of the cells removed from the       floorplan check failed
                                 floorplan database
===============================  ==========================================  ======================================

Lines from the runs::

   [WARNING STA-0366] port 'ld_dta*' not found.
   FAIL: constraints match their objects, 1 problems

   Warning: There are 75 unconstrained endpoints.
   FAIL: every endpoint constrained and clocked, 76 problems

   u_channel_a.u_macro overlaps u_channel_b.u_macro
   u_extrinsic_x.u_macro lies outside the core
   FAIL: macro placement legal, 2 problems
   [ERROR DPL-0033] detailed placement checks failed.
   FAIL: check_placement, 1 problems

   _059633_/VDD is not on a POWER net
   FAIL: every supply pin connected, 1 problems

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_181_Left_0/VDD at location (1.134um, 49.950um).
   VDD: PSM-0069
   FAIL: every supply pin connected, 1 problems

   FAIL: pin ld_valid on the south edge, not north
   FAIL: macro u_channel_a.u_macro pins face west, away from the centre
   FAIL: cell place10615 inside the keep-out of u_channel_a.u_macro
   FAIL: chain 1 breaks after u_config.g_bank\[0\].g_entry\[4\].alpha_entry\[3\]$_SDFF_PN0_
   FAIL: 1809 scan flops on no chain, such as u_config.alpha\[0\]$_SDFFE_PN0P_
   Floorplan check FAILED with 15 problems

   FAIL: MAX_ROUTING_LAYER is M7, not M6

   utilization at the floorplan 43.0% (target 53 +-2%)
   FAIL: utilization 43.0% outside 53 +-2%

The first grid copy removed only the M2 to M5 vias west of x = 40 um, and
check_power_grid still passed because the M2 rails run the full width and
reach straps further east. Only the disconnected VDD pin failed in that copy,
so a second copy removed every via above M5.

Not seen to fail: the manufacturing-grid test of a macro, because with
1,000 database units a micron and a 1 nm grid no location can be off the
grid.
