ECO 2: a commit behind a waiting shadow no longer waits on the input
======================================================================

Request
~~~~~~~

In release 2.0, with the input stopped and no overflow, a second COMMIT write
behind a waiting shadow is acknowledged only when a block start takes that
shadow (case E1 of the design review). The register port then waits until the
input resumes or a core reset, and every later register access waits with it.
The change is made on release 2.0's spare cells and in metal only.

Behaviour
~~~~~~~~~

A COMMIT that finds a waiting shadow whose table has been sent and whose matrix
has been computed replaces it, outside the cycle of a block start and once
block 0 has started. The copy overwrites every shadow field, shadow_pending
stays high, and the engine sends the table into the standby bank again and
computes the matrix again before the shadow can be taken. The replaced commit
is never applied, and COMMIT_BLOCK gives the first block of the newer one when
it is taken. Every COMMIT write is then acknowledged within 15 ``cfg_clk``
edges of the edge that registers it, outside a core reset and whatever the
input does. Everything else stays: the register map and reset values, the data
path, the ports and their timing, the scan ports, and the drop after an
overflow of ECO 1. The copy's specification (Commit rules), interface document
(Commit and snapshot handshakes, Where requests meet) and design review (E1,
H1, H2) give the cases.

In gates, on seven spare cells of the control area (flow/eco2/patch.tcl):

.. code-block:: text

   renew_state   = AND4(shadow_ready, !commit_acknowledge, !overflow_drained, !event_now)
   renew_request = NOR3(!commit_request, !block_seen, tie)
   renew         = AND2(renew_state, renew_request)           shadow_renew of the RTL
   copy          = OR2(copy of release 2.0, renew)           into the shadow's clock gate and
                                                             the acknowledge's next state
   renew_n       = INV(renew)
   matrix_done and table_sent next state = AND2(release 2.0's next state, renew_n)

Files
~~~~~

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - eco2/1-rtl.patch
     - rtl/top: shadow_open in the engine, shadow_renew in the core shadow, and
       the renew's clearing of shadow_matrix_done and shadow_table_sent
   * - eco2/2-doc.patch
     - doc: specification, interface document and design review
   * - eco2/3-model.patch
     - the reference model and its tests: replacement of a waiting shadow
   * - eco2/4-bench.patch
     - the testbench, its run list and the bench runs of the design
       description: six runs of the replacement, the acknowledge bound
       measured in each; the four-state reset check also watches
       shadow_open and shadow_renew
   * - flow/eco2/patch.tcl, route.tcl, splice.tcl
     - the change on release 2.0's routed top: spares wired, the changed nets
       routed on M2 to M4 in a scratch session with every other wire near them
       held as special wiring, and their wiring put back
   * - signoff/belitung_eq_eco2.toml
     - the ECO's sign-off: the locked limits of the top, the same constraints,
       [frozen] against release 2.0 and the ECO's own goals

``make eco`` builds the copy in build/eco2/tree, its synthesis, the ECO's layout
and its views from release 2.0's routed top, and ``make signoff`` runs the ECO's
sign-off after both levels of release 2.0, followed by the own checks on the
ECO's top (``make eco-checks``).
