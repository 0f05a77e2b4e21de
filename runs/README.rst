====
Runs
====

Each row is a run that decided something. Slack is at SS for setup and at the worst
corner for hold, in ps. Area is the placed cell area of the level's own cells (for
runs 06 to 08 the top's, for runs 09 and 10 the ECO top's, for runs 11 and 12 the
1.2 top's, from run 13 the 1.3 top's, from run 16 the 1.4 top's, from run 25 the
1.5 top's). Runs 09 and 10 sign off the tile, the 1.0 top and the release 1.1 ECO top,
and their figures are the ECO top's. Runs 11 and 12 sign off the tile and the release 1.2
top, and from run 13 the runs sign off the 1.3 tile and top with their spares. The record of each run is the file of the same number.

===  ==========  ==============  ======  ======  ======  ========  =====  ========  ==========================
Run  Level       Stage reached   WNS     TNS     Hold    Overflow  DRC    Area um2  Record
===  ==========  ==============  ======  ======  ======  ========  =====  ========  ==========================
01   sad_tile    synthesis       n/a     n/a     n/a     n/a       n/a    4,198     01-tile-synthesis.rst
02   sad_tile    placement       -14.0   -18.2   n/a     none      n/a    n/a       02-tile-placement.rst
03   callao_ime  placement       -22.2   -39.0   -18.7   2 % hot   n/a    n/a       03-top-placement.rst
04   callao_ime  RTL (mutants)   n/a     n/a     n/a     n/a       n/a    n/a       04-first-mutants.rst
05   sad_tile    sign-off        +15.9   0       +10.6   none      0      5,161     05-tile-signoff.rst
06   both        sign-off        +22.2   0       +12.4   none      0      4,854     06-release-signoff.rst
07   both        sign-off        +4.8    0       +10.1   206 gc    0      4,893     07-closure-signoff.rst
08   both        release         +4.8    0       +10.1   206 gc    0      4,893     08-release-1.0.rst
09   all three   sign-off (ECO)  +3.3    0       +10.1   206 gc    0      4,907     09-release-1.1-record.rst
10   all three   release (ECO)   +3.3    0       +10.1   206 gc    0      4,907     10-release-1.1.rst
11   both        sign-off        +43.4   0       +15.1   102 gc    0      3,622     11-release-1.2-record.rst
12   both        release         +43.4   0       +15.1   102 gc    0      3,622     12-release-1.2.rst
13   both        sign-off        +34.6   0       +11.9   119 gc    0      3,708     13-release-1.3-first-record.rst
14   both        sign-off        +34.6   0       +11.9   119 gc    0      3,708     14-release-1.3-record.rst
15   both        release         +34.6   0       +11.9   119 gc    0      3,708     15-release-1.3.rst
16   both        sign-off        +30.4   0       +12.3   n/a       0      n/a       16-release-1.4-record.rst
17   both        sign-off        +44.9   0       +9.0    n/a       0      3,863     17-release-1.4-record.rst
18   both        sign-off        +44.9   0       +9.0    n/a       0      3,865     18-release-1.4-record.rst
19   both        release         +44.9   0       +9.0    n/a       0      3,865     19-release-1.4.rst
20   both        sign-off        +89.7   0       +9.1    n/a       0      3,868     20-release-1.4-record.rst
21   both        sign-off        +85.0   0       +9.1    n/a       0      4,037     21-release-1.4-record.rst
22   both        sign-off        +78.1   0       +9.2    n/a       0      4,072     22-release-1.4-record.rst
23   both        sign-off        +85.0   0       +9.1    n/a       0      4,037     23-release-1.4-record.rst
24   both        release         +85.0   0       +9.1    n/a       0      4,037     24-release-1.4.rst
25   both        sign-off        +71.5   0       +9.1    n/a       0      4,100     25-release-1.5-first-record.rst
26   both        sign-off        +80.9   0       +9.4    n/a       0      4,026     26-release-1.5-record.rst
27   both        release         +80.9   0       +9.4    n/a       0      4,026     27-release-1.5.rst
28   both        sign-off        +80.9   0       +9.4    n/a       0      4,026     28-far-vertical-case.rst
===  ==========  ==============  ======  ======  ======  ========  =====  ========  ==========================

Overflow counts gcell edges left over capacity by the global route; "206 gc" is the top of
run 07, which detailed routing cleared with no violation, "102 gc" the top of
run 11 and "119 gc" that of run 13, likewise.

``signoff.csv`` holds the figures of the last recorded sign-off run of each level,
which the sign-off command compares with every later run.
