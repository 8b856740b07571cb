ECOs
====

This folder keeps the record of the ECOs made on a frozen release. ECO 1 was
made on release 1.1 and gave release 1.2: patches in eco/eco1/ against the
frozen tree, which make applied to a copy of the checkout (never to the
checkout), a script on the routed database of release 1.1, and a sign-off
configuration of its own. The five patches were later applied to the sources
as they stand, so release 2.0 holds the change in its RTL, documents, model,
bench and reset check, and main's make no longer builds the ECO. Release 1.2
is rebuilt from its own commit (74b218a), where the ECO's make include, script
and configuration still are; the README's table of releases gives the commands.

ECO 2 is made on release 2.0 in the same way, with its patches in eco/eco2/,
its script in flow/eco2/ and its configuration signoff/belitung_eq_eco2.toml,
and main's make builds it (eco2/README.rst). It uses release 2.0's spare cells
and changes only wires and vias on M1 to M4.

ECO 1: a commit after an overflow never stalls the register port
------------------------------------------------------------------

Request
~~~~~~~

In release 1.1, a commit copied after an overflow waits for a block start. Once
every stored block has started, none is left, so commit_busy stays high and a
further COMMIT write is never acknowledged until a core reset. Every later
register access waits behind it, and a chip bus that times out a silent slave
reports the block as hung. A register port must not wait on the data path
without bound.

Behaviour
~~~~~~~~~

After an overflow, once no stored block is left to start, a commit whose
shadow is waiting is dropped. commit_busy falls, COMMIT_BLOCK keeps its value,
and the new sticky flag STATUS[2] commit_dropped is set. It stays set until the
next core reset, which clears it. From then on a COMMIT write is copied and
dropped in the same way, so it is acknowledged within the usual handshake time
and sets nothing else. Everything else is unchanged: the other registers and
their reset values, the data path, the ports and their timing, the scan chains'
ports, and the behaviour before any overflow. A commit that can still be taken
is taken as before. The specification (Overflow; Commit rules, rule 6; Resets)
and the interface document (Register map; Where requests meet) of the copy give
every case, and the copy's design review lists the cases that the review of the
change worked through.

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - eco1/1-rtl.patch
     - rtl/top: the scheduler's overflow_drained, the drop and the sticky flag in
       the core shadow, the flag's snapshot in the control and STATUS[2] in the
       register file, with two assertions on the drained state
   * - eco1/2-doc.patch
     - doc: specification, interface document and design review
   * - eco1/3-checks.patch
     - scripts/x_check.signals: the four-state reset check also watches the drop
       flag, the drained state and STATUS[2] on cfg_rdata
   * - eco1/4-model.patch, eco1/5-bench.patch
     - the reference model and the testbench: the drop, its flag and the
       acknowledge times after an overflow
   * - flow/eco1/belitung_eq.tcl (commit 74b218a)
     - the ECO on the routed top of release 1.1: 13 cells placed in rows of
       fill cells, wired to the release netlist, and the touched nets routed
       again
   * - signoff/belitung_eq_eco1.toml (commit 74b218a)
     - the ECO's sign-off: the locked limits of the top, the same constraints,
       [frozen] against release 1.1 and the ECO's own goals

At commit 74b218a, ``make eco`` builds the copy, its synthesis, the ECO's
layout and its views, and ``make signoff`` runs the ECO's sign-off after both
levels of release 1.1, followed by the own checks on the ECO's top
(``make eco-checks``).
