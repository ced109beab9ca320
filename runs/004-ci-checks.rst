004 Checks of the CI placement
==============================

``make place`` stops on four kinds of fault. Each was provoked once on a copy of a good input, in sessions that sourced ``flow/common.tcl`` and read the databases of run 003. The bad inputs and the session scripts were kept under ``build/flow/checks/``.

A constraint that matches nothing
   A copy of the functional SDC got one extra line, ``set_input_delay 100 -clock core_clk [get_ports req_adress*]``. The SDC reader wraps the ``get_*`` commands and also reads OpenSTA's own warnings:

   .. code-block:: text

      [WARNING STA-0366] port 'req_adress*' not found.
      flow: no match: [WARNING STA-0366] port 'req_adress*' not found.
      flow: no match: get_ports req_adress*
      Error: sdc_check.tcl, 2 flow: .../bad_unmatched.sdc names objects that do not exist

An unconstrained endpoint
   A copy of the SDC lost the two ``set_input_delay`` lines of the request port. ``check_setup`` then reported:

   .. code-block:: text

      Warning: There are 103 input ports missing set_input_delay.
      Warning: There are 808 unconstrained endpoints.
      Error: sdc_check.tcl, 3 flow: check_setup found 2 faults

An illegal macro placement
   ``u_way2`` was moved 25 um west onto ``u_way1`` and left unfixed:

   .. code-block:: text

      flow: macro fault: u_way1.u_macro overlaps u_way2.u_macro
      flow: macro fault: u_way1.u_macro has less than 10 um of channel in front of its pins (u_way2.u_macro)
      flow: macro fault: u_way2.u_macro is PLACED, not fixed
      Error: macro_check.tcl, 9 flow: illegal macro placement

An unconnected supply
   One cell lost its VDD connection, and then every VSS via over ``u_way0`` was deleted. The first fault is found by the pin check and the second by ``check_power_grid``:

   .. code-block:: text

      check demo: check_supply_pins failed: flow: 1 supply pins are unconnected, such as _52382_/VDD
      check demo: removed 920 VSS vias over u_way0.u_macro
      [WARNING PSM-0039] Unconnected instance u_way0.u_macro/VSS at location (22.520um, 100.464um).
      [ERROR PSM-0069] Check connectivity failed on VSS.

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage that stops
     - Result
   * - Object that matches nothing
     - every stage, when it reads the SDC
     - FAIL, as intended
   * - Unconstrained endpoint
     - floorplan, scan, global placement, scan chains, repair, detailed placement
     - FAIL, as intended
   * - Illegal macro placement
     - floorplan, global placement, detailed placement
     - FAIL, as intended
   * - Unconnected supply
     - power grid, repair, detailed placement
     - FAIL, as intended

The good inputs pass the same checks in every stage of run 003. The checks do not look at the shift-mode SDC, which the flow does not read.
