Release 1.4's change in metal
=============================

These files are release 1.4's metal-only change of revision 2 (the overflow causes) as they stand at commit 1e3d7eb: the make rules, the patch of RTL, bench and cases, the change script on release 1.3.1's routed database, its export and timing scripts, and its sign-off configuration. They run at that commit, where the Makefile includes ``eco/overflow_causes.mk`` and the configuration stands at ``signoff/skate_spa_overflow_causes.toml``. Revision 2 is now built on all layers from the RTL, so neither the build nor CI reads them here.
