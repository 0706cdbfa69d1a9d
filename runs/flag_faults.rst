Flag faults
===========

Bits 3:1 of ``SCH_STATUS`` are the sticky flags of the three causes that ``SCH_ERRORS`` counts (Interface
of xbs_slice, Schedule status flags). The testbench checks them in its ``registers`` run, and every read
there is also compared with the reference model. Sign-off's mutant draw of release 1.2 held no mutant of
the flag logic, so eleven deliberate faults of that logic are kept in ``tests/faults/`` and run by
``make own-flag-faults``. The RTL is the frozen RTL of commit 4f280ae, and the check is that of commit
41967d4.

Each fault is a single change to a copy of ``rtl/``. The check applies each patch with ``--fuzz=0`` to its
own copy, builds the bench from that copy with Verilator and runs the ``registers`` run alone. A fault
counts as caught only where the bench builds and the run fails. An unpatched copy goes through the same
steps and must pass, so that a broken bench cannot pass the check. A patch that does not apply, a bench
that does not build and a run that ends without a verdict are reported as unable to run and fail the
check. The copies run four at a time and share four compiler jobs.

Results
-------

``make own-flag-faults`` passed::

   clean copy: registers run passes
   flag_faults: PASS 11 of 11 faults caught, clean copy passes, 1070 s

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - fault
     - change
     - first failing line of the ``registers`` run
   * - ``flag_clear_wins``
     - a clear wins over a cause in the same cycle
     - ``ERROR registers edge 6442: read of SCH_STATUS: expected 00000004, seen 00000000``
   * - ``flag_set_late``
     - causes registered beside ``error_increment``, so a flag is set one edge late, with the count
     - ``ERROR registers edge 6502: read of SCH_STATUS at edge 6498: flags 010, expected 000``
   * - ``flag_strobe_ignored``
     - a write clears flags without ``wstrb[0]``
     - ``ERROR registers edge 6130: read of SCH_STATUS: expected 00000004, seen 00000000``
   * - ``flag_not_sticky``
     - flags follow their causes for one cycle
     - ``ERROR registers edge 2504: read of SCH_STATUS: expected 00000004, seen 00000000``
   * - ``flag_clear_all``
     - a write with ``wstrb[0]`` clears every flag, whatever the data
     - ``ERROR registers edge 6170: read of SCH_STATUS: expected 00000004, seen 00000000``
   * - ``flag_clear_bits``
     - the clear taken from write data bits 2:0
     - ``ERROR registers edge 6240: read of SCH_STATUS: expected 00000004, seen 00000000``
   * - ``flag_causes_swapped``
     - dropped and malformed causes set each other's flags
     - ``ERROR registers edge 2504: read of SCH_STATUS: expected 00000004, seen 00000002``
   * - ``flag_realign_drop``
     - the arrival that realigns sets the dropped flag
     - ``ERROR registers edge 7340: read of SCH_STATUS: expected 00000009, seen 0000000b``
   * - ``flag_stale_every_boundary``
     - every boundary sets the stale flag
     - ``ERROR registers edge 7128: read of SCH_STATUS: expected 00000003, seen 0000000b``
   * - ``flag_read_position``
     - ``SCH_STATUS`` reads aligned at bit 3 and the flags at bits 2:0
     - ``ERROR registers edge 2504: read of SCH_STATUS: expected 00000004, seen 00000002``
   * - ``flag_old_id``
     - ``ID`` reads 0x58425301
     - ``ERROR registers edge 24: read of ID: expected 58425302, seen 58425301``

The clean copy passed the run in 0.8 s, and no failing run took longer. Every first line but one comes
from the comparison with the model, which reports a wrong read before the run's own expectation does.
``flag_set_late`` passes that comparison and is first seen by the edge check of the flags, which holds the
read to the flags as they stand after its handshake edge.

The first run of the same check on commit 52c88e4 gave the same twelve verdicts and lines in 977 s. The
second run took 1070 s because layout runs loaded the machine at the time (load average 16 to 17). Each
copy spends about five and a half minutes in the bench build and under a second in the run.

Bad case
--------

``make own-case-flag-faults`` runs the check on ``tests/cases/flag_fault_harmless.patch``, which changes
one comment of the flag logic. The check failed with its own finding, and the case counts as caught::

   flag_fault_harmless: NOT CAUGHT, registers run passes
   clean copy: registers run passes
   flag_faults: FAIL 0 of 1 faults caught, clean copy passes, 284 s
   case flag_faults: caught

It gave the same lines in 243 s with the check of commit 52c88e4.

The two other verdicts were tried once on the copy rule alone, outside the check's folder. A patch whose
context has a changed indent gave "the patch does not apply exactly", and one that breaks a line of
``control_registers.sv`` gave "the bench did not build" after Verilator's error.

Choice of an own check
----------------------

Sign-off's ``[[fault]]`` entries plant each fault in a copy of the project and its build and run sign-off's
whole bench check on it, which builds the bench and runs all twelve runs. Eleven such entries would add
eleven copies of a build folder that holds about a gigabyte of layout to every sign-off run. The own check
builds the bench once per fault from a copy of ``rtl/`` alone and runs only the ``registers`` run, which
is the run that checks the flags, so the eleven faults and the clean copy take 977 to 1070 s. The time of
sign-off's fault mechanism on these faults was not measured, because sign-off was not run.

Not run
-------

The faults were run at seed 1 only and in the ``registers`` run only, so it is not known which other runs
would catch them. The check was not run inside ``make own-checks`` with the other own checks, nor by
sign-off or CI.
