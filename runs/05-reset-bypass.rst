The reset bypass in the flow's constraints
==========================================

A clock-tree trial (commit d229390's scripts on the placement of commit
f51a5b8) started its setup repair at WNS -4.551 ns, on reset recovery::

    0* | ... |   -4.551 |  -6.6 |  -269.0 |  458 | u_reg_port.u_acknowledge_sync.stage_q\[1\]$_DFF_PN0_/RESET_B

The flow's constraints left ``test_mode`` free, so that shift paths would be
repaired too. With it free, each reset pin reached every flop of its domain
through the synchronizer's test-mode bypass, inside the 6 ns bound that the
constraints put on the asynchronous reset inputs. Placement had already met
that bound with a tree of about 25 buffers per reset (record 02 shows one,
``load_slew2522`` and the rest), and after the clock tree the same paths
failed by 4.5 ns.

Only the tester uses the bypass, in shift mode at 50 ns, where sign-off times
it with both test pins at 1 and a 40 ns budget. Commit 2383215 keeps
``test_mode`` at 0 in the flow and leaves only ``scan_en`` free. The trial was
stopped and placement was run again (record 04, second run); it took 12
minutes instead of 25, since the reset trees are no longer built.
