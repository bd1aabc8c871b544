Run 054: release 2.0 rebuilt from its release commit
====================================================

Release 2.0 and 2.0.1 are no longer built from main, whose RTL carries the
bypass and whose flow lays out the compact outline. In a work tree of
f759ad2 with an empty build folder, ``make gds THREADS=8`` rebuilt release
2.0 from synthesis to GDS (77,345 cells, 21.4% SLVT after synthesis). Its
final DEF equals the signed-off one byte for byte (SHA-256 a9cf5fdd...).
Release 2.0.1's metal-only layout and the four sign-off runs were not run
again here; run 049 did both from a clean clone of bff2ac0.

The lock check in a clone of f759ad2 inside the project folder reads:

.. code-block:: text

   fail files: 2 of 5 locked files are missing or changed: signoff/datca_cim_compact.limits.toml, tb/datca_cim_tb.sv
   LOCK FAIL

because the lock now follows release 3.0.
