ECO stages of earlier releases
==============================

The layout of 3.0 is built from its RTL and needs no ECO stage, so neither stage below is part of the build or of CI.
Each folder holds the stage's files as they stood at the release that ran it, under the same paths as in that commit's tree.
A stage runs only at its commit, where ``make signoff`` builds the release with it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Stage
     - Runs at
   * - ``release_1v2``
     - Functional ECO of 1.2 on 1.1's routed layout: the ``LOCK_LOSSES`` counter as an RTL and bench patch, the scripted stage ``flow/eco1.tcl`` and its sign-off configuration with the ``[frozen]`` table. The synthesis script of its netlist is in ``tools/eco/release_1v2``.
     - 02dcae4
   * - ``release_2v1``
     - Metal-only ECO of 2.1 on 2.0's final layout: ``STATUS[14]`` and the ``REVISION`` metal field from spare cells, the RTL and bench patches with their changed copies (``eco/checks``), the stage ``flow/metal_eco*.tcl``, its scripts and ``signoff/ppmrx_2v1.toml``.
     - 3cae38f
