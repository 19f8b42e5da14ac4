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
004  0cfc1c8     6        place      +48.6     0         +4.7       n/a       n/a    70.3    35,130       111,788
004  0cfc1c8     6        cts        +0.3      0         +11.5      n/a       n/a    76.1    38,010       111,788
004  0cfc1c8     6        route      +5.1      0         -13.9      0         1,896  76.8    38,345       111,788
004  0cfc1c8     6        final      +14.7     0         -13.7      0         1,892  76.8    38,345       111,788
005  f63aacd     6        place      +28.5     0         +8.7       n/a       n/a    62.4    35,153       111,788
005  f63aacd     6        cts        +0.4      0         +14.5      n/a       n/a    67.6    38,113       111,788
006  c56f016     6        place      +18.2     0         +9.1       n/a       n/a    61.7    34,726       111,788
006  c56f016     6        cts        +4.9      0         +14.7      n/a       n/a    66.6    37,538       111,788
006  c56f016     6        route      +4.0      0         +4.3       0         2,469  67.1    37,827       111,788
006  c56f016     6        eco        +6.3      0         -13.4      0         1,726  67.2    37,888       111,788
007  4366d96     6        place      +34.1     0         +8.7       n/a       n/a    62.3    35,113       111,788
007  4366d96     6        cts        +1.1      0         +15.0      n/a       n/a    67.8    38,198       111,788
007  4366d96     6        route      +8.3      0         +11.5      0         3      68.4    38,563       111,788
007  4366d96     6        eco        +10.6     0         +5.7       0         0      68.4    38,563       111,788
007  4366d96     6        final      +10.6     0         +5.7       0         0      68.4    38,563       111,788
008  4625b37     6        place      +32.4     0         +8.7       n/a       n/a    62.4    35,151       111,788
008  4625b37     6        cts        +4.0      0         +15.0      n/a       n/a    67.9    38,279       111,788
008  4625b37     6        route      +12.7     0         +9.7       0         6      68.5    38,608       111,788
008  89c5ccd     6        eco        -39.9     -555      +3.7       0         0      68.9    38,839       111,788
009  4410b1c     6        place      +22.8     0         +8.6       n/a       n/a    62.7    35,305       111,788
009  4410b1c     6        cts        +3.8      0         +15.0      n/a       n/a    67.7    38,165       111,788
009  4410b1c     6        route      -7.0      -7        +7.3       0         2      68.3    38,490       111,788
009  4410b1c     6        eco        +11.8     0         +3.3       0         0      68.3    38,490       111,788
009  4410b1c     6        final      +11.8     0         +3.3       0         0      68.3    38,490       111,788
010  0f840f5     6        eco        +9.9      0         +3.3       0         0      68.3    38,490       111,788
010  0f840f5     6        final      +9.9      0         +3.3       0         0      68.3    38,490       111,788
011  d9f5fdc     6        cts        +2.3      0         +13.5      n/a       n/a    68.2    38,448       111,788
011  d9f5fdc     6        route      +2.3      0         +6.8       0         1      69.0    38,914       111,788
011  d9f5fdc     6        eco        +9.0      0         +10.4      0         0      69.4    39,143       111,788
011  d9f5fdc     6        final      +9.0      0         +10.4      0         0      69.4    39,143       111,788
012  732ec7f     6        place      +26.3     0         +11.5      n/a       n/a    62.4    35,144       110,848
012  732ec7f     6        cts        +3.1      0         +14.8      n/a       n/a    67.8    38,194       110,848
012  732ec7f     6        route      +4.0      0         +4.5       0         140    68.6    38,667       110,848
012  732ec7f     6        eco        +9.4      0         +3.1       0         0      68.6    38,670       110,848
012  732ec7f     6        final      +10.4     0         +3.1       0         0      68.6    38,670       110,848
013  ec435f2     6        cts        -0.9      -1        +14.8      n/a       n/a    67.8    38,220       110,848
013  ec435f2     6        route      -37.2     -6,863    -0.0       0         95     68.6    38,635       110,848
013  ec435f2     6        eco        +8.4      0         +3.0       0         0      68.5    38,623       110,848
014  2c0bc48     6        place      +26.3     0         +11.5      n/a       n/a    62.4    35,144       110,848
014  2c0bc48     6        cts        -0.9      -1        +14.8      n/a       n/a    67.8    38,220       110,848
014  2c0bc48     6        route      -37.2     -6,863    -0.0       0         95     68.6    38,635       110,848
014  2c0bc48     6        eco        +11.1     0         +3.1       0         0      68.6    38,670       110,848
014  2c0bc48     6        final      +11.1     0         +3.1       0         0      68.6    38,670       110,848
015  f8b0770     6        route      -24.9     n/r       -3.6       n/r       123    n/r     n/r          110,848
015  f8b0770     6        eco        +8.4      0         +3.1       0         0      n/r     n/r          110,848
016  02b24cd     6        place      +26.3     0         +11.5      n/a       n/a    62.4    35,144       110,848
016  02b24cd     6        cts        -0.9      -1        +14.8      n/a       n/a    67.8    38,220       110,848
016  02b24cd     6        route      -24.9     -1,432    -3.6       0         123    68.6    38,683       110,848
016  02b24cd     6        eco        +8.4      0         +3.1       0         0      68.8    38,751       110,848
016  02b24cd     6        final      +9.9      0         +3.1       0         0      68.8    38,751       110,848
017  26f1bb6     6        eco        +8.5      0         +3.1       0         0      68.8    n/r          110,848
017  26f1bb6     6        final      +7.3      0         +3.1       0         0      68.8    n/r          110,848
018  b12375e     6        place      +26.3     0         +11.5      n/a       n/a    62.4    35,144       110,848
018  b12375e     6        cts        -0.9      -1        +14.8      n/a       n/a    67.8    38,220       110,848
018  b12375e     6        route      -24.9     -1,432    -3.6       0         123    68.6    38,683       110,848
018  b12375e     6        eco        +8.5      0         +3.1       0         0      68.7    38,746       110,848
018  b12375e     6        final      +7.3      0         +3.1       0         0      68.7    38,746       110,848
020  14eb580     6        place      +26.3     0         +11.5      n/a       n/a    62.4    35,144       110,848
020  14eb580     6        cts        +1.1      0         +14.9      n/a       n/a    68.6    38,681       110,848
020  14eb580     6        route      -2.3      -4        +6.0       0         1      69.4    39,112       110,848
020  14eb580     6        eco        +13.9     0         +4.1       0         0      69.7    39,265       110,848
020  14eb580     6        final      +14.7     0         +4.1       0         0      69.7    39,265       110,848
021  40341bb     6        place      +19.2     0         +8.7       n/a       n/a    61.6    34,687       111,790
021  40341bb     6        cts        +5.0      0         +14.1      n/a       n/a    67.5    38,056       111,790
021  40341bb     6        route      +7.7      0         +7.7       0         2      68.1    38,370       111,790
021  40341bb     6        eco        +14.9     0         +8.1       0         0      68.1    38,379       111,790
021  e47e536     6        cts        +4.2      0         +14.9      n/a       n/a    67.8    38,197       111,790
021  e47e536     6        route      +4.7      0         +6.1       0         2      68.3    38,510       111,790
021  e47e536     6        eco        +10.6     0         +4.8       0         0      68.3    38,511       111,790
022  c9be435     6        place      +39.4     0         +8.5       n/a       n/a    62.3    35,085       111,797
022  c9be435     6        cts        +2.6      0         +10.2      n/a       n/a    68.3    38,475       111,797
022  c9be435     6        route      +4.0      0         +7.1       0         1      68.9    38,831       111,797
022  c9be435     6        eco        +13.4     0         +9.2       0         0      68.9    38,832       111,797
022  c9be435     6        final      +7.9      0         +9.2       0         0      68.9    38,832       111,797
===  ==========  =======  =========  ========  ========  =========  ========  =====  ======  ===========  ======================

Overflow at placement is the global placer's final density overflow; from
the route stage on it is the global router's. Route-stage timing is on
global-route estimates; eco and final timing is extracted, with hold at FF.
Up to the route stage both corners are timed in one session; from run 008
on, the eco and final stages time each corner in a session of its own, and
run 008's eco row is taken after its fast-corner pass (setup at SS read
again after it). Run 010 is run 009's route stage taken through the eco and
final stages of commit 0f840f5, which read the constraints after the
parasitics; runs 008 and 009 read them before, so their eco and final
setup figures count from another reference register (runs/010). Run 011
is run 009's placement taken through the clock-tree, route, eco and final
stages of commit d9f5fdc, which read the constraints after the parasitics in
every stage; its eco hold pass times both corners (runs/011). From run 012
on the RTL is that of record, aa2dfb6, and each run is `make signoff` from a
clean clone of the commit named; run 013's sign-off run was stopped before
it began (runs/013). Run 015 is run 014's clock-tree database through the
route and eco stages of commit f8b0770; n/r marks figures lost with its
database (runs/014). Run 016 is `make release` from a clean clone of commit
02b24cd, whose layout sign-off run 7 judged (runs/016); its place and
clock-tree rows equal run 014's, and its route and eco rows run 015's. Run
017 is run 016's route database through the eco and final stages of commit
26f1bb6 (runs/016). Run 018, the closing run, is `make signoff` from a clean
clone of commit b12375e (runs/018); its route DEF equals run 016's and its
final DEF run 017's, byte for byte, and sign-off run 8 on it gave SIGNOFF PASS.
Run 019 is five trials of the clock-tree to final stages on run 018's
placement with the write table's clock gates copied by region (runs/019),
and run 020, the closing run, is ``make signoff`` from a clean clone of
commit 14eb580 on 8 threads (runs/020); its placed DEF equals run 018's and
its final DEF that of run 019's last trial, byte for byte.
Run 021 is trials for findings F4 and F5 and the 60 ps clock pins
(runs/021): trial1 is the new RTL (40341bb) with run 020's flow, and the
e47e536 rows are trial b4, the flow of that commit from trial1's placement.
Run 022, the closing run, is ``make signoff`` from a clean clone of commit
c9be435, whose RTL is that of record, 57a28fc (runs/022); sign-off run 11 on
it gave SIGNOFF PASS.
From run 005 on the RTL is the frozen one (d5dd88c) and the commit named is
that of the flow; runs 005 to 009 ran on 4 threads. Run 005 was stopped in
detailed routing. Run 004's RTL is that of commit d5dd88c, the frozen RTL; its flow
scripts are those of the commit named. These runs were made on
the working tree of the hour named, before its RTL was committed. Each run that decided something has a record in this folder.
