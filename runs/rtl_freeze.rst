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

Until the change below, the commits after 51aaf7c changed the testbench,
the layout scripts, the documents and the run records, and no file under
``rtl/``. ``git log 51aaf7c.. -- rtl/`` lists the change below alone.

Changes after the freeze
------------------------

``rtl/rsp_peer_pwr.sv``: in scan mode the clamps opened straight from the
``scan_mode`` pin, before the regulator had acknowledged the rail. Gate-level
``scan_override`` from random start states failed at the first clock edge
after ``scan_mode`` rose (cycle 159, "RX credit returned while peer_link_en is
low" at the top, "flit sent while peer_link_en is low" in the partition's
runs), and a four-state run of the RTL bench failed there with "peer region
output not clamped while the peer rail is off": the unpowered, never-clocked
region drove the always-on side through open clamps. In scan mode the clamps
now follow the ``pwr_peer_ack`` pin, and stay on until the rail is up. The
outline is unchanged, and the partition's RTL is untouched.
