Detailed route carried on without a new pin access
==================================================

A detailed route of this block takes longer than a session, so it has to
be run in bounded parts, each writing its database. Carrying a bounded
route on (``drt_res1``, ``runs/route_alone.rst``) spent 16 to 17 minutes on
a new pin access and then stopped twice with ``DRT-1231`` on flop pins
without an access point, until the wires of those pins' nets were taken
off. This trial asked whether the access points that the first part writes
into the database serve the next part with ``-no_pin_access``.

1. Run
------

The flow's detailed route command was run on the repaired global route of
``grt_rep3`` (RTL ``3d08766``, grid of the bump plan) at 6 threads, bounded
at its 0th iteration, beside a flow and a CI run (``drt_res2``). Pin
access and data preparation took 31 minutes and the 0th iteration 83. It
left the same count as ``drt_rep3`` at 7 threads::

   [INFO DRT-0199]   Number of violations = 155557.
   Short          0  1  14837  866  6413  192  5420  215  1592  91  1450  33  118
   eolKeepOut     0  0  40446    0 11090    0 13975    0  2616   0   599   0   63

The database was written, read in a new session, and routed on with
``detailed_route -no_pin_access -droute_end_iter 0``. It skipped pin access
and stopped after a fifth of its 0th iteration, 9 minutes after the
session started::

   [ERROR DRT-1231] Pin u_slot_table.slot_untranslated\[194\]$_SDFF_PN0_/SI does not have access point
   [ERROR DRT-1231] Pin u_slot_table.slot_link\[0\]\[276\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_slot_table.slot_index\[0\]\[1574\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_cpl_rx.skid_data\[1\]\[40\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin u_slot_table.slot_index\[1\]\[1143\]$_DFFE_PP_/D does not have access point

2. Result
---------

The saved access points do not serve a routed database either. Five pins
have none, as with a new pin access, so ``-no_pin_access`` saves the pin
access time but not the retries. Whether taking the wires off those five
nets lets the carried-on route run was not tried. Until a part can be
carried on without a retry, the flow keeps one detailed route without a
bound, and a route that a session cannot finish is lost with the session.

3. What a carried-on route keeps
--------------------------------

The router's source (``FlexDR::main``) was read to see what a second
``detailed_route`` does with the wires that the first one left. When any
net already has wires, the first three passes run in an incremental mode
that routes only the nets without wires, and the passes from the 3rd on
repair violations as in a route from the start. This was checked with
the installed OpenROAD on the flow's example design (``gcd`` of the
platform, 430 instances), routed at 2 threads (the carried-on route also
at 12, through the make target below, with the same counts):

.. list-table:: Violations after each pass, example design
   :header-rows: 1

   * - Route
     - Pass 0
     - Pass 1
     - Pass 2
     - Pass 3
   * - From the global route, bounded at pass 4
     - 63
     - 9
     - 8
     - 0
   * - Bounded at pass 0, then carried on to pass 3
     - 63, then 49
     - 49
     - 49
     - 0

The carried-on passes 0 to 2 left the wire length at 765 um, so they kept
every wire, and pass 3 repaired the violations. A net whose wires were
taken off before the second route (``_271_/A``) was routed again in those
passes.

4. Flow target
--------------

``make route-more`` carries a route that ``DROUTE_END_ITER`` bounded on
in place, for ``DROUTE_END_ITER`` further passes, with
``flow/detail_route_more.tcl``. An attempt that stops with ``DRT-1231``
is run again with the wires of the named pins' nets taken off, up to four
attempts. It ran on the example design's route as above (a pin named for a
cell that does not exist stops it with an error), and has not yet run on
this block's route.
