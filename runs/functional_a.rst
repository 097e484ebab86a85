Functional a: the patch routed below M5
=======================================

The first run of ``make functional-base`` patched the 1.1 base database
with four spare gates (an OA21 for wdata[18:14] == 0, an AO21 for bit 14
of EPOCH_LEN, a NOR2 and an AO22 for ID bits 16 and 17) and six pin moves,
and then gave the detailed router the patch's layers, M2 to M4, as its
top and bottom routing layers. The incremental global route had placed
every touched net on M1 to M4.

The router does not take a layer range as a limit on the touched nets. It
routes again every net that has wire above its top layer:

.. code-block:: text

   [WARNING DRT-9675] 9377 nets have wire above the top routing layer and are routed anew.
   [INFO DRT-0199]   Number of violations = 102489.

The run was stopped after the first pass. A metal-only change cannot route
nine thousand nets again, so from run b on the router keeps the base flow's
layers (M2 to M7) and the patch's layers are set on the global routes
alone (``eco/config.mk``).

Nothing of this run was kept.
