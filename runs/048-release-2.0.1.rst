Run 048: release 2.0.1
======================

``signoff run --release`` on run 046's layout, with the checkout at
f759ad2 and the sign-off on 10 threads, first at 1.6 GHz and then at
1.475 GHz:

.. code-block:: text

   SIGNOFF PASS datca_cim_metal_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS datca_cim_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both passed ``lock`` and ``record`` (20 of 20 figures within 2% of run
047's rows). The runs took 23 and 25 minutes. The figures are run 047's:
setup at SS +3.10 ps and +56.0 ps, hold at FF +3.84 ps, 244.66 mW and
225.94 mW, 22 nets rerouted and no cell added, removed, moved or resized.

Beside the sign-off, CI ran from a fresh clone of f759ad2 with an empty
home folder on 4 threads (``THREADS=4 .ci/run``): 12 of 12 steps passed in
15 minutes, with release 2.0's layout through its last repair and release
2.0.1's metal-only layout through routing and its proof. Both final DEFs
equal the 8-thread build's (SHA-256 a9cf5fdd... and 02893f36...).
