Clock trees built to leaf drivers
=================================

The stages ``cts.tcl`` and ``shift_hold.tcl`` of commit ``fc9b7ac`` were run
on the placed database of main ``4c655b8`` (RTL ``e8a25d6``, ``core_clk`` at
-41.5 ps in ``func`` and ``bist`` after placement, 127,355 cells), each in a
build folder of its own with 3 and 4 threads: 24 minutes for the tree and
the functional repair, 18 minutes for shift hold. The first tree trial
(``runs/route_first.rst``, RTL ``2aec0aa``) is the comparison. Its tree put
the clock gates 300 ps ahead of their flops, and its hold repair added
20,986 buffers.

Causes
------

Synthesis gives one ICG to each enable, and the registers of one enable lie
anywhere in their unit. On the placed database the 860 gates of
``core_clk`` drive 5 to 541 flops (median 12) over a median half-perimeter
of 77 um and up to 357 um. The tree builder takes such gates for macros with
a tree of their own below each, and balances the two kinds of tree only by
average, as its lines in the first trial show::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 856 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6716 sinks.

A gate then sits above a tree that spans its whole group, which is why it
was 300 ps early and why its enable lost those 300 ps.

Three smaller causes were found in trials of the tree alone on an earlier
placed database of the same design (RTL ``5a03c18``):

* The SDC drives every input with ``BUFx2``. On the 24 fF wire from the
  ``core_clk`` pin to a root buffer in the middle of the block that cost
  103.5 ps and a 190 ps slew at SS before the first tree buffer.
* A clock gate's ``CLK`` pin is 2 fF against 0.45 fF for a flop, and with
  its own cluster settings the builder gave each leaf buffer 4 or 5 gates,
  for 7 to 8 levels of ``BUFx12``.
* A macro's clock pin is 25 fF, so one ``BUFx12`` for four macros was slow
  and the early branch could not be set from the tree nets' arrivals.

What the stage does now
-----------------------

Every gate is cloned so that each copy drives one local group, split at the
median of its longer side until the group holds at most 16 flops and an
estimated 12 fF. The original keeps the part nearest to it, and the
pass-through gates, which are fixed in their bands, stay in place. The
free-running registers get a ``BUFx3`` for each group of the same size.
``ICGx3`` and ``BUFx3`` have the same delay within 1 ps from 4 to 16 fF at
SS, so gated and free-running flops arrive together. Each clock port gets a
``BUFx24`` at its pin, and the builder runs on the three port nets alone
with ``BUFx16f`` levels, clusters of 12 and ``-no_insertion_delay``, so it
neither builds trees below the leaf drivers nor sets the gates apart.

``tck`` and ``mac_clk`` are then delayed by ``BUFx2`` stages between the
port and its buffer to the mean arrival of ``core_clk`` at SS. Each macro
gets a ``BUFx12`` at its clock pin and each group of four a ``BUFx12`` at
its centre, which taps the tree a few levels above the nearest leaf net; the
level is moved until the offset at FF comes closest to 40 ps. After the
tree, ``repair_design`` runs, setup is repaired on the worst 5% of endpoints
with rebuffering, hold is repaired with a 5 ps margin without taking setup
slack, and ``repair_design`` and hold repair run once more.

The builder's and the stage's own lines::

   LEAVES 879 clock gates with 3396 copies, 541 buffers for free-running registers
   [INFO CTS-0010]  Clock net "core_clk_port_buffer_clk" has 3982 sinks.
   [INFO CTS-0018]     Created 442 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 5.
   CLOCK tree   core_clk  26962 registers, SS 372.2 to 440.9 (mean 403.7), FF 206.5 to 248.8 (mean 223.3) ps
   CLOCK tree   mac_clk    1156 registers, SS 332.2 to 367.0 (mean 349.4), FF 183.5 to 205.3 (mean 194.9) ps
   CLOCK tree   tck          97 registers, SS 145.7 to 176.5 (mean 164.5), FF 76.3 to 90.1 (mean 84.7) ps
   CLOCK mac_clk delayed by 2 stages, mean 398.3 ps at SS against 403.7 for core_clk
   CLOCK tck delayed by 10 stages, mean 408.3 ps at SS against 403.7 for core_clk
   CLOCK u_prefetch_buf macros on clknet_2_3_1_core_clk_port_buffer_clk, 3 levels above the leaves: 32.4 ps early at FF, 75.8 ps at SS
   CLOCK u_qstate macros on clknet_2_1_0_core_clk_port_buffer_clk, 4 levels above the leaves: 44.2 ps early at FF, 100.4 ps at SS
   CLOCK u_xlat macros on clknet_2_2_0_core_clk_port_buffer_clk, 4 levels above the leaves: 44.6 ps early at FF, 101.2 ps at SS
   CELLS 135618, tree buffers 480, gate copies 3396, leaf buffers 541, root delays 12, hold buffers 2429
   CELLS 145225, hold buffers 12036

On the stage's database, of the register arrival at SS, 364 ps on average
is the tree from the port to the leaf driver and 51 ps the leaf driver
itself. The leaf stage spreads over 42 to 61 ps (5% to 95%) with the load
of its group, and the tree over 349 to 383 ps. Gated flops arrive 6 ps
after free-running ones on average. In the table below the trial's figures
are those of ``runs/route_first.rst``, and this run's are from the stage's
own lines with both corners loaded.

.. list-table:: Clock trees and repair against the first trial
   :header-rows: 1

   * - Figure
     - First trial (``2aec0aa``)
     - This run (``e8a25d6``)
   * - ``core_clk`` mean arrival at SS
     - 622.1 ps
     - 403.7 ps
   * - ``core_clk`` register arrival at SS
     - 515.6 to 710.9 ps
     - 372.2 to 440.9 ps
   * - Clock gates against their flops
     - about 300 ps early
     - one leaf driver, 51 ps on average at SS
   * - ``tck`` and ``mac_clk`` means against ``core_clk`` at SS
     - 365 and 220 ps early
     - 4.6 ps late and 5.4 ps early
   * - Macro branch ahead of the flops, FF and SS
     - 27 to 44 ps and 71 to 95 ps
     - 32 to 45 ps and 76 to 101 ps
   * - Tree buffers, gate copies and leaf buffers
     - 5,518, none, none
     - 480, 3,396, 541
   * - Hold buffers, functional and shift
     - 4,890 and 16,096
     - 2,429 and 9,607
   * - Cells after the stages
     - 159,611
     - 145,225

Setup and hold
--------------

The functional repair left ``core_clk`` at -99.7 ps of setup at SS (TNS
-36.9 ns) with both corners loaded, against -41.5 ps after placement, and
hold at +1.4 ps. Its last setup repair pass named the path that binds::

   final |  0 | 1269 | 49 | 0 | 11 | +0.0% | -88.051 | -7354.8 | -36239.0 | 1589 | u_qstate.g_macro\[0\].u_static.u_macro/ce_in

The queue-state macros are clocked 100 ps ahead of the flops at SS for the
44 ps that they need at FF. Their inputs lose that offset, and the macro
enable path, which had room after placement, fails by about 90 ps. The
offset is made of cell delay, and the levels that the branch skips are
slower at SS in proportion than the two buffers of the branch, so it comes
out 2.3 times larger at SS than at FF.

Two repairs of the first version of this stage were changed after runs on
the same database:

* With ``-allow_setup_violations``, hold repair put four ``HB4xp67`` cells
  of about 200 ps each at SS on the path into a queue-state macro's
  ``ce_in``, which then failed setup by 314 ps. Hold repair now keeps setup
  slack.
* One ``repair_design`` before the repairs left 793 pins over the slew
  limit at the end, most of them enables of gate copies at up to 810 ps.
  A second ``repair_design`` after hold repair leaves 32, every one on the
  ``scan_mode`` net or near it. ``scan_mode`` is held by case analysis in
  every mode, and ``repair_design`` leaves that net alone.

Shift hold
----------

Before its repair the shift session found 9,587 endpoints, worst -76.0 ps,
and nearly all are scan links. Of the 9,660 endpoints under 5 ps of slack at
FF on the database of an earlier run of this stage, 9,561 were the ``SI``
pins of scan flops, and the median endpoint was at -0.9 ps::

   MEDIAN slack -0.866529 end u_slot_table.slot_qp[1][364]$_DFFE_PP_/SI

That link joins two flops whose clocks part at the tree's root buffer, so
the 5% early and late derates act on about 140 ps of unshared clock path at
FF, against a clock-to-``QN`` of 33 ps. The chains are stitched by
placement order before the tree exists, so neighbours in a chain often sit
under different branches. The functional crossings between ``tck`` and
``core_clk``, which the first trial left at -134 ps, are repaired, and shift
hold ends at +5.0 ps at SS and FF with both corners loaded.

One corner a session
--------------------

The database was then read again by ``report_stage.tcl``, one mode and one
corner a session, after ``shift_hold.tcl`` had run once more with a
``BUFx16f`` at the ``scan_mode`` pin (see ``runs.csv``, run
``shift_hold_fc9b7ac``). The table below gives the worst slack of
``core_clk`` and, in parentheses, the failing endpoints. ``mac_clk`` and
``tck`` meet both checks in every session. One ``tck`` latch path borrows
to exactly 0.0 ps and is counted as failing by the report.

.. list-table:: Worst slack after the stages, one corner a session (ps)
   :header-rows: 1

   * - Mode and corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - ``mac_clk`` setup and hold
   * - func, SS
     - -138.0 (1,648)
     - +20.1
     - +68.0 and +26.5
   * - func, FF
     - +163.4
     - -2.0 (31)
     - +306.2 and +5.1
   * - bist, SS
     - -138.0 (1,495)
     - +20.1
     - +68.0 and +26.5
   * - bist, FF
     - +163.4
     - -2.0 (31)
     - +306.2 and +5.1
   * - shift, SS
     - met
     - +8.2
     - met and +25.9
   * - shift, FF
     - met
     - -2.0 (32)
     - met and +1.7

With both corners loaded the stage had read -99.7 ps of setup and clean
hold, so the single-corner sessions are worse by 38 ps and 7 ps. Two causes
were found in the worst paths:

* The macro branches hang on the tree with their wire. The queue-state tap
  slowed every flop below it, so that a path from a flop under that tap
  (launched at 436 ps at SS) to a flop under another leaf (captured at
  331 ps) failed by 138 ps. The same skew at FF puts the 31 hold misses on
  the input registers of the completion bus, whose clock arrives 72 ps after
  the register chosen as the port reference::

     Startpoint: host_cpl_data[259] (input port clocked by core_clk)
     Endpoint: return_data[259]$_DFF_P_
     -2.0   slack (VIOLATED)

* Shift hold repair puts its delay cell where the scan link leaves the flop,
  ahead of the rebuffered functional fanout, so that functional paths pay
  for it in a session that cannot see their setup (``hold56487``, 110 ps
  at SS, on the path above).

Clock-pin slew was measured on all 28,367 register clock pins: at most
53.1 ps at TT, against 60 ps at sign-off, 81.8 ps at SS and 38.8 ps at FF.
After the second ``repair_design`` 17 pins stay over the 320 ps slew limit
at SS, at most 351 ps, on the ``scan_mode`` net behind its new buffer and on
cells near it.

Not run or not checked
----------------------

* Every figure rests on placement parasitics with the clock wire on M5, and
  on the SRAMs' typical-only Liberty (estimates). No route was run on this
  database.
* Setup at SS is 97 ps worse than after placement in ``func`` and ``bist``,
  so the target of a few tens of picoseconds is missed, and hold at FF
  misses by 2.0 ps on 31 input registers.
* The hold and setup of macro inputs were not reported on their own.
* The shift hold buffers lie on scan links, and they add to the stitch wire,
  which was not measured.
