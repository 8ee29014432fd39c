Flow check on a faulted database
================================

The flow check of continuous integration (``make check-flow``) reads the
figures that the final stage writes to ``checks.rpt`` and fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro, a
supply pin off its net or an unrouted net, and on a router violation or
negative slack that ``signoff/pending`` does not list. A figure that is missing
or cannot be read fails too. We ran it once on a database with faults put in,
to see it fail there.

Faults
------

The ECO database of the layout with port buffers (see the table of runs) was
loaded, changed as below and saved under ``build/flow/fault/eco``. The final
stage then ran on it with ``FLOW_BUILD=build/flow/fault``, and the check read
its reports with ``make check-flow FLOW_REPORTS=build/flow/fault/final``.

.. code-block:: tcl

   set ram [$block findInst {g_lane[1].u_lane.u_buf_lo.u_ram}]
   lassign [$ram getLocation] x y
   $ram setPlacementStatus PLACED
   $ram setLocation $x [expr {$y + 10000}]
   $ram setPlacementStatus FIRM
   odb::dbWire_destroy [$net getWire]              ;# first routed signal net, _000001_
   [$inst findITerm VSS] disconnect                ;# first INVx1, _102659_

Result
------

The final stage stopped in the router's check, which found no access to the
moved macro's pins (DRT-0073), so the router and slack figures were never
written.

.. code-block:: text

   final: illegal macro g_lane\[1\].u_lane.u_buf_lo.u_ram
   final: unrouted net _000001_
   FAIL: router_violations missing from build/flow/fault/final/checks.rpt
   FAIL: setup_slack_slow missing from build/flow/fault/final/checks.rpt
   FAIL: setup_slack_fast missing from build/flow/fault/final/checks.rpt
   FAIL: hold_slack_slow missing from build/flow/fault/final/checks.rpt
   FAIL: hold_slack_fast missing from build/flow/fault/final/checks.rpt
   FAIL: 1 illegal macros
   FAIL: 1 supply pins off their net
   FAIL: 1 unrouted nets
   SUMMARY: 8 failed

An earlier try moved the same macro 5 um west, into its strip, where it still
lies inside the core and clear of the other macros, so it is legal by this
check (the floorplan check holds macro places). That try reached the router's
check and failed on 7,707 router violations that the pending list does not
name, besides the supply pin and the unrouted net.

.. list-table::
   :header-rows: 1

   * - figure
     - clean final database
     - faulted database
   * - unconstrained endpoints
     - 0
     - 0
   * - illegal macros
     - 0
     - 1
   * - supply pins off their net
     - 0
     - 1
   * - unrouted nets
     - 0
     - 1
   * - router violations
     - 0
     - missing (check stopped)
   * - setup slack, slow corner
     - 3.6 ps
     - missing (not extracted)
   * - exit status
     - 0
     - 1 (8 failed)

Negative slack and unread lines were tried on copies of the clean
``checks.rpt``: with the slow corner's setup slack set to -5.2 ps the check
failed (``no row of /dev/null lists sakaraha_ecc:slack:setup/func/SS``), with a
pending row of that key it passed (``pending: setup_slack_slow -5.2``), and an
added line of three fields failed it as not understood.

Not covered
-----------

No constraint that matches nothing and no unconstrained endpoint was put in.
The 24 input ports that drive nothing
(``apb_paddr[1:0]``, ``apb_pwdata[31:10]``) are counted apart as unread inputs
and do not fail the check, since they end no path.

A real catch
------------

The first layout that held the port nets dont-touch also held the two supply
ports' nets, since the loop took every block pin. Global connection then left
the cells that later stages added off their supply, and the flow check of that
run failed with ``unconnected_supply_pins 221756`` while every timing and
routing figure passed. The loop now takes signal ports only.
