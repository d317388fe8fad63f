Surviving mutants 9, 108 and 110
================================

Sign-off's mutants check leaves three survivors on release 1.2 and on the
RTL of release 1.2.1: 9 (``t0_solver``, ``result_valid`` never reset), 108
(``apb_regs``, ``store`` stuck at 1 in the logic of ``apb_prdata``) and 110
(``xt_port`` of superlayer 7, busy term ``table_step != 0`` stuck at 0). Each
got an attempt at a better test, stated from the specification and never
from the mutated line. The verification plan, section Mutants, has the
details.

What the check sees
-------------------

The check drops the RTL's assertions, flattens the design into one
``shama3df`` module and runs the bench around it in Verilator, with each
mutant's runs starting from all ones. A ``$error`` in the bench fails a run,
but the bench sees the ports alone: the units are compiled without being
instantiated under ``dut``, so a monitor bound into a unit never runs there,
and sign-off's design check refuses a bench that binds into the design. A
trial that put both monitors into the bench's file list failed the design
check on the two binds and left the same three survivors.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Rule checked
     - New test
     - On the mutant
   * - 9
     - *Shama-3DF interface*, section Resets: every event in flight is lost
       without a result
     - ``tb/solver_reset_monitor.sv``, and ``core_reset`` now ends with a
       core reset in the cycle in which an event's final T0 goes to the
       formatter
     - Fails at 3, 4 and 7 lanes. The ports show nothing: the stale result
       reaches ``trk_data`` only while ``trk_valid`` is 0
   * - 110
     - *Shama-3DF interface*, sections Commands and Requests that can meet:
       a table write is done in full or not at all, once
     - ``tb/table_write_monitor.sv``: one SRAM write for each table write
       command, at its bin with its word
     - Fails every run (table 7 written two or three times)
   * - 108
     - None can be stated: the interface defines ``apb_prdata`` only while
       ``apb_pready`` is high and during ``rst_apb_n``, and the bench checks
       both
     - None
     - All ten runs pass

Both monitors pass on the real RTL, and ``make monitors`` runs them over the
bench runs outside sign-off. Mutant 110 also trips the RTL's own assertion
in ``core_link``, which the check strips.

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - All modules
     - Control logic
     - Survivors
   * - ``2ef6020`` (release 1.2's RTL)
     - 29 of 30
     - 18 of 20
     - 9, 108, 110
   * - ``57ff771`` (new ``core_reset`` end, monitors)
     - 29 of 30
     - 18 of 20
     - 9, 108, 110
   * - ``9868285`` (release 1.2.1's RTL, ``-j 4``, 452 s)
     - 29 of 30
     - 18 of 20
     - 9, 108, 110

The draw on the 1.2.1 RTL is that of release 1.2, mutant for mutant, with
108 now at ``rtl/apb_regs.sv`` line 410. The three rows stay in
``signoff/pending`` with these attempts.
