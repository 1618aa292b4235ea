P9: supply connections after repair
===================================

The constraint check gained a test that every supply pin of every placed instance sits on a supply net. On the P8 database it failed:

.. code-block:: text

   FAIL supply pin on no supply net: tree__4534__0_8/VSS
   FAIL supply pin on no supply net: tree__4534__0_9/VDD
   FAIL and 18700 more supply pins on no supply net
   FAILED

The global connection rules were applied once, in the power-grid stage, before the buffer trees and the timing repair added their cells. The placement stage now applies them again after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - P8
     - P9
   * - supply pins on no net
     - 18,723
     - 0
   * - clk WNS (ns)
     - 0.40
     - 0.40
   * - placed cells
     - 127,821
     - 127,821

Both modes (``func`` and ``shift``) and the flow's own SDC pass the check on P9. Hold was not repaired, and global routing proper was not run.
