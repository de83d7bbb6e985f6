RTL freeze
==========

The RTL is frozen at commit 51aaf7c. Both levels were taken through the whole
flow and the whole sign-off on that RTL (``rsp_partition-signoff-6`` and
``hanley_rsp-signoff-3``), and none of the results called for an RTL change:
the remaining misses lie in the power and clock balance of the layout, the
testbench and one gate-level run, not in the logic.

From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit message, and the outline of both levels
(die, partition size and placement, region and notch) stays as it is.

The commits after 51aaf7c changed the testbench, the layout scripts, the
documents and the run records, and no file under
``rtl/``: ``git log 51aaf7c.. -- rtl/`` lists nothing.
