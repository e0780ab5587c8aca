Revision 2 as a functional ECO
==============================

These files made revision 2 (loop holdover on loss of block lock) as a
functional ECO on the routed layout of release v1.2: the patch of the
sources, its design description, the ECO stage's scripts (edit, hold rounds,
final stage, and the SPEF subset they time new nets with) and its sign-off
configuration. Revision 2's changes are now part of ``rtl/``, ``tb/``,
``model/`` and ``test/``, and the current layout is a run of the whole flow,
so nothing here is part of the build or CI. The files run as they stand at
tag v1.3 (commit 72e643a), where ``make revision2-signoff`` builds the ECO on
the base; the record of those runs is ``runs/functional_eco.rst``. The
Makefile targets that called them, and the paths they name, are those of
that commit.
