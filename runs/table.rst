.. =============================================================================
.. table.rst
.. Table of layout runs
.. =============================================================================

Runs of copy_seq
================

Each row is one run of the flow at full size, on the RTL of the commit named.
Timing is at SS with the grade derates, scan flops, clock gates and 25 ps of
setup uncertainty; placement is timed with ideal clocks. Cells are those of
the synthesized netlist; area is the placed standard-cell area.

===  ==========  =======  =========  ========  ========  =========  ========  =====  ======  ===========  ======================
Run  RTL         Slots    Stage      WNS ps    TNS ps    Hold ps    Overflow  DRC    Util %  Area um2     Synthesized cells
===  ==========  =======  =========  ========  ========  =========  ========  =====  ======  ===========  ======================
001  tree 0750    16       place      -296.7    -27,422   +19.8      0.098     n/a    69.5    50,626       212,224
002  tree 0937    6        place      +24.6     0         +21.3      0.098     n/a    71.2    44,944       157,128
003  tree 1015     6        place      +19.7     0         +19.8      n/a       n/a    70.6    35,828       117,644
003  tree 1015     6        cts        -12.0     -39       +13.6      n/a       n/a    77.6    39,392       117,644
===  ==========  =======  =========  ========  ========  =========  ========  =====  ======  ===========  ======================

Overflow at placement is the global placer's final density overflow. These runs were made on
the working tree of the hour named, before its RTL was committed. Each run that decided something has a record in this folder.
