The ECO ``refresh`` of release 1.2
==================================

These files carried the resolved branch's refresh (the ``REFRESHES`` counter, the refresh of the
first level's copy, and the wait and discard at the head of the write-back queue) into the routed
databases of release 1.1 as a functional ECO. The RTL, bench, model and cases of the patch are now
part of the tree, and both levels are laid out from the RTL, so these files are no longer part of
the build or of CI. They run at commit 3794e55 (release 1.2), from the places that its Makefile
names (``make eco-refresh REV=a|b``):

- ``refresh.patch``: the patch on the RTL, bench, model and cases frozen at commit 68be697;
- ``refresh_edits.tcl``, ``refresh_pin_conflicts.py``, ``liberty_functions.py``: the netlist
  edits and their helpers (``eco/`` at that commit);
- ``flow/``: the ECO stage, its window route, the router's check of the whole block and the picture
  (``flow/`` at that commit);
- ``scripts/``: the patched copy of the tree and the equivalence netlist (``scripts/``);
- ``signoff/``: the sign-off configurations of the ECO'd levels (``signoff/``);
- ``tests/``: the tests of the equivalence netlist's generator and of the ECO-wire check's list of
  removed nets (``tests/eco/``).

Their runs are recorded in ``runs/e1_refresh_eco.rst``, ``runs/e3_refresh_eco.rst``,
``runs/e6_refresh_eco.rst`` and ``runs/e7_release.rst``.
