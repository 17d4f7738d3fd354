Release 1.1 functional ECO
==========================

Release 1.1 was the head's functional ECO on release 1.0's routed head. Its RTL
and bench changes are now part of the sources in ``rtl/`` and ``tb/``, and the
current release is laid out by a new run of the whole flow, so the files here
are no longer part of the build or of CI.

They run at commit ``5dfe1b2``, where they stand at their own paths
(``eco/*.patch``, ``flow/eco.mk``, ``flow/run_eco_head.tcl``,
``flow/mvc_head/eco.tcl``, ``scripts/eco_*``, ``tests/eco.mk`` and
``signoff/mvc_*_eco*.toml``). At that commit ``make eco`` rebuilds release 1.0
and applies the ECO, and ``make signoff`` signs off release 1.1. The run
record *Release 1.1* gives their results.
