025: a register write behind a COMMIT, and ECO 2's design check
===============================================================

Two statements of the documents were checked against the RTL of release 2.0
and against ECO 2's copy of the checkout. No RTL, constraint, model, bench or
layout changed, and nothing was simulated in this run.

A register write right behind a COMMIT
--------------------------------------

Read in eq_reg_file.sv, not simulated: a write of any register other than
COMMIT is held only while the port's own commit request is high
(``field_write`` and ``cfg_ack <= !commit_request``). That request falls at the
edge that raises the COMMIT's ``cfg_ack``, and the master holds the COMMIT
until it samples that ``cfg_ack``, so a write that follows it is registered and
acknowledged at the next edge, two cycles as for any access, while the core's
acknowledge is still crossing back to the port. The core copied every field
before it raised its acknowledge, so the write does not reach that commit.
ECO 2's RTL patch does not change these lines.

The Interface document said that such a write waits until the handshake is back
to idle, and listed a commit in progress among the reasons for which the port
holds ``cfg_ack`` low for writes. The Protocol section now names only a write
of COMMIT, which waits until the core has copied it (Commit and snapshot
handshakes), and the first row of Where requests meet says that the write is
acknowledged in the usual time, also during the return to idle. ECO 2's
document patch was renewed for the changed context of that row.

Not changed: the design review's fix text for R5 says that writes wait. The
port does gate writes while its commit request is high, which a master that
keeps to the Protocol section never meets.

ECO 2's copy and sign-off's design check
----------------------------------------

``make eco-tree`` built the copy from this checkout with ECO 2's four patches;
each patch also applies with no fuzz (``patch -F0``), and the copy's doc/ equals
the intended text. ``signoff run signoff/belitung_eq_eco2.toml --only
lock,design``: lock PASS, design FAIL with ``fail bench/runs: 18 runs (at most
12)``. The README's Status paragraph now says so; run 023's sign-off of the
ECO came before the bench patch and could not show it.

Checks of this tree
-------------------

* ``signoff run`` with ``--only lock,design`` on eq_tile and belitung_eq: PASS
  on both (lock 3 of 3, design 14 of 14).
* docutils parses README.rst, the Interface document and the copy's Interface
  document with no warning.
