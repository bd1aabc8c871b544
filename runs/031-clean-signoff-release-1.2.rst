Run 031: clean rebuild and sign-off at the release 1.2 commit
=============================================================

A fresh clone of the release commit 41a2c0c (tag ``v1.2``), with an empty
build folder, ran ``make signoff THREADS=8``. It took 69 minutes, with CI
running beside it at 4 threads for the first 16. Unlike run 029, every part
passed, and ``make`` exited 0:

.. code-block:: text

   SIGNOFF PASS datca_cim: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults
   SIGNOFF PASS datca_cim_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults
   scan_shift: pass
   reset_xcheck: pass
   clock_report: pass
   vt_share: pass
   check_floorplan: pass
   check_physical: pass

and the same six own checks on the ECO's layout passed too. Both final DEFs
again equal the signed-off ones byte for byte (release 1.1
``2738b1cf...28a7``, release 1.2 ``e1458447...7e3486``), and every recorded
figure of both configurations equals its row in ``runs/signoff.csv``.

CI in a fresh clone of the same commit with an empty home folder passed all
11 steps in 16 minutes on 4 threads.
