Incremental ECO route on the routed engine
==========================================

``flow/scripts/eco.tcl`` with ``ECO_ROUTE=incremental`` (commit 3e0db67) was
run on a copy of engine-14's routed base on 13 threads, alone on the machine
among detailed routes, from 18:19:44. The repair matched engine-14's own ECO
(setup -17.8 to +11.2 ps, hold +4.9 to +15.0 ps, 246 cells new, moved or
resized), and 219 of 69,168 nets were taken up.

Route
-----

=====================  ============  =========================================
step                   time          result
=====================  ============  =========================================
pin access             2 min 44 s    3.3 GB
pass 0                 12 min 31 s   905 violations, 27.0 GB peak
pass 1                 11 min 2 s    521 violations, 27.8 GB peak
pass 2                 stopped       DRT-1231
=====================  ============  =========================================

::

   [ERROR DRT-1231] Pin u_config.g_bank\[1\].g_entry\[12\].alpha_entry\[6\]$_SDFF_PN1_/SE does not have access point
   ECO route incremental: pin u_config.g_bank\[1\].g_entry\[12\].alpha_entry\[6\]$_SDFF_PN1_/SE has no access point in its window (DRT-1231), every signal wire is routed again
   ECO route full: 68701 of 69168 nets taken up

The fallback took up every signal wire and had finished pin access (2 min
9 s) when the test was stopped at 18:55, so that the deciding build's top
ECO, held back for the test, could use the memory. The fallback has still not
run to its end.

Findings
--------

The incremental route is no faster here: each of its passes walks the whole
block and took 11 to 12.5 min with 27 GB, against 33 min for the whole
detailed route of engine-14 and 38 min for its ECO with a full reroute. Only
219 nets were open, yet the first pass left 905 violations. It stopped on a
pin without an access point, as engine-11 and top-11 did. The pin is the
scan enable of a flop; whether the ECO changed that flop or took up its net
was not checked, and the cause is still open.

``ECO_ROUTE`` therefore stays ``full`` at both levels, so the 5-hour build
of the plan's section "Build schedule" cannot count on a short ECO route.
Routing only the changed nets around wires held as fixed shapes (special
nets in a scratch session) has not been tried.
