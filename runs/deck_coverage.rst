Deck coverage
=============

The sign-off command's drc check runs the kit's KLayout deck on 110 of the block's 550
windows (the die cut into 25 by 22 windows of about 9.6 um by 9.8 um), and ``--seed``
draws others. ``scripts/drc_windows.py`` finds each drawn window from the cell layers of
its clip (drc/windowK.gds), and lists the windows judged by each seed, the markers outside
the stock rules, and the windows that no seed judged. Windows fully inside the notch of
the L hold no cell and are marked n.

Release 1.0.1's GDS, seeds 1 to 3
---------------------------------

Run ``repeat``'s GDS (equal to run ``order``'s), ``signoff run signoff/dewberry_gru.toml
--only drc --seed N -j 2 --out ...`` for N = 1, 2, 3, side by side, about 73 minutes
each. Each passed with no marker outside the stock rules. This is a first look before the
release 1.1 GDS exists; the record that the release needs is a full cover on that GDS,
which has not run yet.

Output of ``scripts/drc_windows.py 241.056 214.65 25 22`` on the three folders::

    rel101_seed1: pass, 110 windows (110 not judged before), 0 markers outside the stock rules, 105697 stock markers
          windows (column,row): 0,5 0,7 0,13 0,14 1,7 1,9 1,10 1,13 1,15 2,7 2,8 2,9 2,12 3,5
          3,11 3,13 3,16 4,6 4,7 4,8 4,11 4,15 4,17 4,20 5,9 5,12 5,13 5,16 5,20 5,21 6,9 6,11
          6,12 6,17 7,1 7,2 7,8 7,10 7,12 8,3 8,5 8,7 9,1 9,2 9,8 10,3 10,6 10,8 10,13 10,14
          10,15 10,16 10,20 11,0 11,2 11,5 11,7 11,11 11,12 11,13 11,15 11,17 11,18 11,19 12,6
          12,7 12,8 12,13 13,3 13,7 13,11 13,17 13,18 14,3 14,4 14,5 14,6 14,8 14,10 14,19
          15,3 15,4 15,5 15,6 15,7 15,11 16,3 16,5 16,8 16,10 17,2 17,3 17,6 17,11 18,4 18,10
          18,17 19,8 19,13 19,18 20,10 20,14 20,16 20,18 20,19 21,10 21,16 22,9 23,10 24,11
    rel101_seed2: pass, 110 windows (76 not judged before), 0 markers outside the stock rules, 103496 stock markers
          windows (column,row): 0,8 0,14 0,15 1,5 1,6 1,7 2,0 2,9 3,8 3,9 3,16 4,5 4,10 4,11
          4,12 4,14 4,21 5,4 5,9 5,13 5,17 6,6 6,8 6,11 6,12 6,13 6,14 6,16 6,20 7,1 7,4 7,6
          7,7 7,12 8,7 8,11 9,3 9,5 9,9 9,11 9,12 10,9 10,11 10,19 11,2 11,4 11,5 11,9 11,10
          11,13 11,17 11,20 12,4 12,6 12,8 12,9 12,12 12,13 12,19 13,2 13,5 13,7 13,13 13,15
          13,17 13,19 13,20 14,3 14,5 14,7 15,4 15,9 15,10 16,1 16,8 16,10 17,7 17,9 17,10
          17,11 18,3 18,7 18,8 18,11 18,12 18,15 18,17 18,18 19,7 19,10 19,12 19,13 19,15
          19,17 20,7 20,9 20,10 20,11 20,12 20,15 20,17 20,18 21,9 21,10 22,12 23,7 23,7 23,10
          23,11 24,9
    rel101_seed3: pass, 110 windows (42 not judged before), 0 markers outside the stock rules, 106843 stock markers
          windows (column,row): 0,14 1,5 1,6 1,7 1,8 2,0 2,9 2,10 2,12 3,4 3,6 3,11 3,18 4,5
          4,7 4,8 4,10 4,13 4,17 4,20 5,4 5,5 5,9 5,16 5,17 6,8 6,9 6,10 6,13 6,16 6,20 7,1
          7,8 7,9 7,10 7,12 8,2 8,9 9,1 9,2 9,3 9,4 9,6 9,10 9,11 9,12 10,3 10,5 10,6 10,7
          10,8 10,11 10,12 10,13 10,19 11,3 11,4 11,6 11,8 11,10 11,13 11,16 11,17 11,20 11,21
          12,7 12,9 12,10 12,11 12,13 12,15 12,21 13,8 13,9 13,12 13,17 13,21 14,3 14,8 14,12
          14,13 14,18 15,4 15,5 15,6 15,7 15,8 15,11 16,3 16,8 16,11 17,7 17,10 17,11 17,12
          18,11 18,12 18,19 19,9 19,11 19,13 19,15 20,7 20,7 20,8 20,13 20,14 21,9 21,11 23,10
    judged together: 228 of 550 windows
    never judged: 322, of which 42 lie in the notch and hold no cell (marked n)
          0,0 0,1 0,2 0,3 0,4 0,6 0,9 0,10 0,11 0,12 0,16 0,17 0,18 0,19 0,20 0,21 1,0 1,1 1,2
          1,3 1,4 1,11 1,12 1,14 1,16 1,17 1,18 1,19 1,20 1,21 2,1 2,2 2,3 2,4 2,5 2,6 2,11
          2,13 2,14 2,15 2,16 2,17 2,18 2,19 2,20 2,21 3,0 3,1 3,2 3,3 3,7 3,10 3,12 3,14 3,15
          3,17 3,19 3,20 3,21 4,0 4,1 4,2 4,3 4,4 4,9 4,16 4,18 4,19 5,0 5,1 5,2 5,3 5,6 5,7
          5,8 5,10 5,11 5,14 5,15 5,18 5,19 6,0 6,1 6,2 6,3 6,4 6,5 6,7 6,15 6,18 6,19 6,21
          7,0 7,3 7,5 7,11 7,13 7,14 7,15 7,16 7,17 7,18 7,19 7,20 7,21 8,0 8,1 8,4 8,6 8,8
          8,10 8,12 8,13 8,14 8,15 8,16 8,17 8,18 8,19 8,20 8,21 9,0 9,7 9,13 9,14 9,15 9,16
          9,17 9,18 9,19 9,20 9,21 10,0 10,1 10,2 10,4 10,10 10,17 10,18 10,21 11,1 11,14 12,0
          12,1 12,2 12,3 12,5 12,14 12,16 12,17 12,18 12,20 13,0 13,1 13,4 13,6 13,10 13,14
          13,16 14,0 14,1 14,2 14,9 14,11 14,14 14,15 14,16 14,17 14,20 14,21 15,0 15,1 15,2
          15,12 15,13 15,14 15,15 15,16 15,17 15,18 15,19 15,20 15,21 16,0 16,2 16,4 16,6 16,7
          16,9 16,12 16,13 16,14 16,15 16,16 16,17 16,18 16,19 16,20 16,21 17,0 17,1 17,4 17,5
          17,8 17,13 17,14 17,15 17,16 17,17 17,18 17,19 17,20 17,21 18,0 18,1 18,2 18,5 18,6
          18,9 18,13 18,14 18,16 18,20 18,21 19,0n 19,1n 19,2n 19,3n 19,4n 19,5n 19,6n 19,14
          19,16 19,19 19,20 19,21 20,0n 20,1n 20,2n 20,3n 20,4n 20,5n 20,6n 20,20 20,21 21,0n
          21,1n 21,2n 21,3n 21,4n 21,5n 21,6n 21,7 21,8 21,12 21,13 21,14 21,15 21,17 21,18
          21,19 21,20 21,21 22,0n 22,1n 22,2n 22,3n 22,4n 22,5n 22,6n 22,7 22,8 22,10 22,11
          22,13 22,14 22,15 22,16 22,17 22,18 22,19 22,20 22,21 23,0n 23,1n 23,2n 23,3n 23,4n
          23,5n 23,6n 23,8 23,9 23,12 23,13 23,14 23,15 23,16 23,17 23,18 23,19 23,20 23,21
          24,0n 24,1n 24,2n 24,3n 24,4n 24,5n 24,6n 24,7 24,8 24,10 24,12 24,13 24,14 24,15
          24,16 24,17 24,18 24,19 24,20 24,21

Probes of seeds 4 to 15
-----------------------

A full drc run costs about 200 core-minutes (110 windows of about 1.8 minutes), and a
seed may draw many windows that earlier seeds drew. scripts/drc_probe.sh therefore
starts the check with a seed, waits until it has written its 110 clips and started the
deck, and stops it (every process of its session); a probe takes about 4 minutes of one
core and judges nothing. Seeds 4 to 15 were probed on release 1.0.1's GDS. The count of
runs and probes that drew each window (``scripts/drc_windows.py --map``; north row
first, west column first; + for ten or more, . for none)::

    21 ...143.1..32544..........
    20 1..2864...56864...11...1.
    19 ....143...56366...325....
    18 ...6532...34555...6884...
    17 ....684...39364...5462...
    16 1..3284...46512...2485...
    15 61.2664...47664...2855...
    14 +1.4563...75376...3583...
    13 52.4354...87865...7872...
    12 1.7467577763646356746.31.
    11 .1347374565566286+8243163
    10 14864.776327543498665+494
     9 3254235455965535467587557
     8 5266526928758545845545894
     7 397372557347666547335221.
     6 2645747864635577653......
     5 2446443232642864955......
     4 ...2141434375647323......
     3 .......353744586854......
     2 ....1..747464132261......
     1 .......753...2..1........
     0 ..21...12..2.1...11......
    drawn by 15 folders: 353 of 550 windows

Fifteen seeds draw 353 of the 550 windows, and the draw does not spread out: seeds 13 to
15 added few windows. The columns that no seed drew in rows 13 to 21 are the SRAM
columns of the north band (frame, state and weight SRAMs, black boxes with no layout),
and rows 0 to 6 of columns 19 to 24 are the empty notch, so the check appears to draw only
windows with cells in them. Some windows with cells (the south-west corner, rows 0 to 4 of
columns 0 to 6, and single windows between the SRAM columns) were drawn by none of the 15.
``scripts/drc_windows.py --plan`` picks the seeds that together draw every window
that any of them drew::

    15 probes draw 353 of 550 windows; 13 of them draw all of those: probe10 probe13 probe12 probe8 probe14 probe5 rel101_seed1 probe11 probe9 probe6 rel101_seed2 probe4 probe7

Not done: the full cover. Covering the windows drawn so far takes 13 full runs, of which
seeds 1 to 3 ran: 10 more, about 33 core-hours, and they would still leave 197 windows
undrawn. On release 1.1's GDS the plan is to probe further seeds first, run in full only
the seeds that the plan picks, and record the windows that no seed draws.

Release 1.1's GDS: probes of seeds 4 and 16 to 40
--------------------------------------------------

Run ``dcsram``'s final GDS (the ECO stage and final database run again from its routed
database; the clean run ``gated`` rebuilt the same databases, runs/signoff.rst), probed
with ``scripts/drc_probe.sh`` for seeds 4 and 16 to 40, one probe at a time beside the
clean run's detailed route. Seed 4 drew 110 windows here as on release 1.0.1's GDS, but 12
of them differ, so the draw depends on the layout and the probes of release 1.0.1 do not
carry over. The map of the 26 probes (north row first, west column first; + for ten or
more, . for none)::

    21 2...+721.169896..2.111...
    20 .1..857...++++5...82.1..1
    19 ...17+8...67++6...9621..1
    18 ...19+3...5+887...89+3..2
    17 ...5962...+9++4...4+54.2.
    16 53.2++7...788+7...7++5..3
    15 75.7+83...58+++...4+8+...
    14 +4.87+7...5++++...6++6..1
    13 23.2++5...9+++9...5++5..1
    12 .2668++6++9997759++7++3..
    11 .4958+7+6+++++78+7++87399
    10 18778+88+88+479+++++++8+6
     9 .7+7+8779+75+98++++9+++68
     8 35++9+9+7+997+++73+9++7+8
     7 4897586+85+768+9+++8441..
     6 .5+858+5++569+++++5......
     5 ...77+7+84+9888+7+5......
     4 ....146++++78+++775......
     3 .....4++78799886797......
     2 ..1..149+57.1+48654......
     1 .......+972.......1......
     0 ..22.1.3324.1...21.......
    drawn by 26 folders: 368 of 550 windows

``scripts/drc_windows.py --plan`` on the 26 probes::

    26 probes draw 368 of 550 windows; 21 of them draw all of those: probe16 probe40
    probe21 probe19 probe34 probe35 probe37 probe32 probe27 probe24 probe25 probe31
    probe18 probe22 probe26 probe33 probe17 probe28 probe29 probe39 probe4

The draw again leaves out the SRAM columns of the north band (no probe drew columns 2, 7
to 9, 15 to 17, 22 or 23 in rows 13 to 20) and the notch, and 26 seeds draw 368 windows, 15 more than the 15 seeds on release 1.0.1's GDS. Judging those 368 takes 21
full runs, about 70 core-hours at about 200 core-minutes each, and still leaves 182
windows that no seed drew, 42 of them in the notch.

A first full run of seed 16 beside the clean run's detailed route was stopped by the
kernel's out-of-memory killer (its Python process at 3.7 GB, beside the router's 41 GB)
before it judged a window; the detailed route and the ECO stage's route of a clean run
leave no room for another. Once run ``gated`` had ended, seed 16 ran in full on its GDS
(``signoff run signoff/dewberry_gru.toml --only drc --seed 16 -j 6 --out ...``, 1,519 s)
and passed. With the sign-off command's own draw in run ``gated``, ``scripts/drc_windows.py
241.056 214.65 25 22`` on the two folders gives::

    dewberry_gru: pass, 110 windows (110 not judged before), 0 markers outside the stock rules, 104080 stock markers
    rel11_seed16: pass, 110 windows (77 not judged before), 0 markers outside the stock rules, 103773 stock markers
    judged together: 187 of 550 windows
    never judged: 363, of which 42 lie in the notch and hold no cell (marked n)

At that point 187 of the 368 windows that the probes drew had been judged on release
1.1's GDS, with no marker outside the stock rules.

Release 1.1's GDS: probes of seeds 41 to 60
-------------------------------------------

Twenty more probes, seeds 41 to 60, two at a time beside the first full runs below, bring
the windows that any probe draws from 368 to 385. The map of the 46 probes (north row
first, west column first; + for ten or more, . for none)::

    21 2...++41.17+++91.22111.1.
    20 .1.1+++...++++9...+313..2
    19 2..2++9...9+++8...++22..1
    18 ...2++6...+++++...+++5..4
    17 ...6++3...++++8...6++7.31
    16 +5.6+++...+++++...++++..4
    15 ++.+++7...9++++...9+++.11
    14 +8.++++...8++++...++++..1
    13 56.6++8...+++++...+++9..1
    12 .3+8+++++++++++7++++++43.
    11 .4++++++++++++++++++++7++
    10 1++++++++++++++++++++++++
     9 2++9++8++++9+++++++++++7+
     8 3+++++++++++9++++++++++++
     7 5+++7+8++++++++++++++93.3
     6 .++++++++++++++++++......
     5 2..++++++8++++++++9......
     4 ....49++++++++++++9......
     3 .....6++++++++++++9......
     2 ..1..27++++.1+6+++6......
     1 .......+++3.1.....2......
     0 .12311.7737.1...212......
    drawn by 46 folders: 385 of 550 windows

The draw hardly spreads further: 20 more seeds added 17 windows. The windows that no
probe drew lie in the notch, under the SRAMs of the north band (columns 2, 7 to 9, 15 to
17 and 22 in rows 13 to 21), and near the die's edges, most of them in the south-west
corner; as the listing below shows, they hold few or no placed cells.
``scripts/drc_windows.py --plan --given 11`` with the sign-off run's own draw and the ten
seeds already running or run (16, 40, 21, 19, 34, 35, 37, 32, 27 and 24) as given picks
the seeds that add the rest::

    47 folders draw 385 of 550 windows; the first 11 draw 352, and 19 more draw the rest
    (windows each adds): probe41(+4) probe47(+4) probe49(+4) probe25(+3) probe18(+2)
    probe31(+2) probe33(+2) probe22(+1) probe28(+1) probe29(+1) probe39(+1) probe4(+1)
    probe43(+1) probe44(+1) probe45(+1) probe50(+1) probe57(+1) probe59(+1) probe60(+1)

Release 1.1's GDS: the full cover
---------------------------------

The other 28 picked seeds ran in full on run ``gated``'s GDS from 13:31 to 17:50 on
2026-12-25, five side by side at three threads each (``signoff run
signoff/dewberry_gru.toml --only drc --seed N -j 3 --out ...``, from 2,264 to 2,745 s
each), with seed 16's earlier run. The report of each names the same GDS (SHA-256
97793ae93cdf1e0f...) as the sign-off run's, and each passed. Every seed drew in full the
same windows as its probe, in the same order, so a probe foretells a seed's draw on the
same GDS.

``make deck-coverage`` (``scripts/deck_coverage.sh``) writes the record. It was run on
the clean run's checkout with the 29 folders in place and, beside each, the SHA-1 of the
GDS that it judged (written from its report, which names the sign-off GDS): it ran no
seed again and listed them in 2 minutes 45 seconds (``scripts/deck_coverage.sh OUT
build/signoff/dewberry_gru 3 5 SEEDS``, exit status 0). Its coverage.txt::

    dewberry_gru: pass, 110 windows (110 not judged before), 0 markers outside the stock
          rules, 104080 stock markers
      windows (column,row): 0,7 0,15 0,16 1,7 1,8 1,14 1,16 2,12 3,7 3,17 4,7 4,11 4,12 4,16
          4,21 5,3 5,10 5,12 5,13 5,15 5,16 5,18 5,19 6,5 6,6 6,12 6,15 6,19 7,4 7,5 7,8 7,9
          7,11 7,12 8,1 8,6 8,7 8,8 8,11 8,12 9,2 9,5 9,7 10,3 10,9 10,10 10,14 10,21 11,4
          11,6 11,10 11,13 11,15 11,18 12,3 12,5 12,6 12,10 12,11 12,12 12,13 12,14 12,15
          12,16 12,18 12,19 12,21 13,6 13,8 13,10 13,13 14,5 14,7 14,9 14,10 14,15 14,21
          15,3 15,7 15,8 15,11 15,12 16,4 16,6 16,8 16,10 16,12 17,4 17,10 18,10 18,12 18,13
          18,15 18,19 19,7 19,9 19,10 19,12 19,13 19,15 20,8 20,10 20,14 21,11 21,14 21,16
          22,11 23,11 24,11 24,14
    seed16: pass, 110 windows (77 not judged before), 0 markers outside the stock rules,
          103773 stock markers
      windows (column,row): 2,6 2,7 2,8 3,5 3,7 3,9 3,10 3,14 4,8 4,9 4,13 4,14 4,15 4,18
          4,20 5,4 5,11 5,12 5,16 5,18 5,19 6,8 6,16 6,19 6,20 7,4 7,5 7,7 7,10 7,11 8,1 8,2
          8,3 8,8 9,6 9,8 9,9 10,2 10,5 10,10 10,12 10,14 10,16 10,17 11,3 11,5 11,17 12,5
          12,6 12,9 12,11 12,16 12,18 13,2 13,5 13,11 13,13 13,14 13,15 13,19 13,20 14,3
          14,10 14,11 14,13 14,18 14,21 15,6 15,7 15,9 15,12 16,3 16,4 16,7 16,10 17,3 17,4
          17,6 17,7 17,12 18,6 18,7 18,10 18,16 18,18 18,20 19,7 19,8 19,10 19,11 19,13
          19,14 19,17 20,8 20,11 20,12 20,13 20,17 20,19 21,9 21,13 21,15 21,17 21,21 22,12
          23,8 23,9 23,11 24,9 24,11
    seed40: pass, 110 windows (57 not judged before), 0 markers outside the stock rules,
          105109 stock markers
      windows (column,row): 0,16 1,9 1,11 2,9 2,11 3,0 3,10 3,11 4,5 4,8 4,9 4,13 4,15 4,16
          5,3 5,5 5,7 5,10 5,12 5,14 5,17 6,4 6,9 6,10 6,12 6,14 6,17 6,19 7,1 7,4 7,5 8,4
          8,6 8,8 8,11 8,12 9,2 9,3 9,8 9,12 10,5 10,6 10,7 10,8 10,9 10,13 10,14 10,18
          10,20 11,8 11,9 11,10 11,11 11,14 11,15 11,20 12,3 12,4 12,5 12,14 12,16 12,18
          12,19 12,21 13,3 13,4 13,5 13,8 13,15 13,16 13,18 13,21 14,2 14,6 14,7 14,9 14,10
          14,14 14,16 14,19 14,21 15,2 15,5 15,7 15,9 15,11 16,2 16,6 16,9 17,4 17,6 17,9
          17,11 17,21 18,12 18,13 18,17 18,19 19,10 19,11 19,18 19,19 20,9 20,14 21,7 21,10
          21,15 22,9 22,10 23,8
    seed21: pass, 110 windows (41 not judged before), 0 markers outside the stock rules,
          104703 stock markers
      windows (column,row): 1,9 1,15 2,7 2,9 3,8 3,15 3,16 4,7 4,9 4,11 4,14 4,17 4,18 4,19
          4,21 5,13 5,16 6,2 6,3 6,4 6,6 6,7 6,8 6,10 6,12 6,19 7,5 7,8 7,9 7,11 8,0 8,4 8,6
          8,12 9,0 9,5 9,7 9,9 9,11 10,3 10,5 10,7 10,9 10,10 10,11 10,12 10,18 10,21 11,7
          11,8 11,11 11,12 11,14 11,18 11,21 12,5 12,11 12,13 12,15 12,21 13,7 13,8 13,9
          13,13 13,15 13,17 13,19 13,20 14,4 14,5 14,8 14,11 14,14 14,15 14,20 15,2 15,4
          15,10 16,5 16,6 16,11 17,5 17,7 17,8 17,10 17,11 17,12 18,3 18,4 18,5 18,7 18,9
          18,11 18,12 19,10 19,11 19,14 19,16 19,19 20,9 20,12 20,13 20,16 20,18 21,8 21,12
          23,10 24,10 24,11 24,20
    seed19: pass, 110 windows (17 not judged before), 0 markers outside the stock rules,
          106497 stock markers
      windows (column,row): 1,7 2,10 3,5 3,8 3,10 3,11 3,14 3,16 3,17 4,10 4,11 4,12 4,13
          4,18 5,10 5,11 5,14 5,15 5,16 5,18 5,19 6,3 6,5 6,7 6,11 6,12 6,15 6,21 7,3 7,12
          8,2 8,3 8,5 8,6 8,10 9,1 9,2 9,3 9,4 9,8 9,9 9,10 10,6 10,7 10,12 10,17 11,3 11,4
          11,10 11,14 11,15 11,16 11,18 11,21 12,3 12,4 12,6 12,13 12,14 12,18 12,19 12,20
          13,3 13,6 13,7 13,13 13,14 13,15 13,16 13,18 13,19 14,3 14,8 14,9 14,14 14,15 15,4
          15,7 15,8 15,10 16,6 16,11 16,12 17,0 17,6 17,10 18,6 18,8 18,9 18,17 19,8 19,9
          19,10 19,15 19,16 19,17 20,10 20,11 20,13 20,16 21,8 21,9 21,11 21,12 21,19 23,8
          23,11 24,8 24,9 24,16
    seed34: pass, 110 windows (16 not judged before), 0 markers outside the stock rules,
          106458 stock markers
      windows (column,row): 0,14 1,8 1,10 1,11 1,13 2,9 2,10 2,12 3,0 3,6 3,7 3,8 3,9 3,10
          3,12 3,13 4,4 4,10 4,12 4,21 5,5 5,8 5,12 5,14 6,2 6,3 6,4 6,6 6,10 6,12 6,13 6,16
          7,1 7,2 7,4 7,6 7,8 7,12 8,1 8,3 8,6 8,8 8,12 9,6 9,8 9,9 9,12 10,6 10,11 10,13
          10,15 11,4 11,5 11,6 11,7 11,12 11,16 11,20 11,21 12,3 12,4 12,5 12,13 12,19 12,21
          13,5 13,6 13,8 13,9 13,11 13,12 13,19 13,20 14,3 14,4 14,6 14,9 14,10 15,3 15,5
          15,6 15,9 15,11 15,12 16,6 16,7 16,8 17,5 17,9 17,10 17,11 17,12 18,6 18,8 18,14
          19,8 19,10 19,13 19,16 19,17 19,18 19,20 20,13 20,14 20,15 21,8 21,12 21,16 22,9
          24,11
    seed35: pass, 110 windows (10 not judged before), 0 markers outside the stock rules,
          105358 stock markers
      windows (column,row): 0,8 0,14 0,15 1,8 1,10 1,15 2,6 2,9 4,6 4,11 4,15 4,17 5,7 5,10
          5,13 5,14 5,19 5,21 6,10 6,11 6,12 6,13 6,19 7,1 7,4 7,5 7,9 7,10 7,11 8,1 9,4 9,7
          9,12 10,0 10,3 10,5 10,13 10,19 10,20 11,8 11,11 11,17 11,19 11,21 12,4 12,9 12,10
          12,13 12,15 12,16 12,19 12,20 13,2 13,4 13,7 13,9 13,10 13,11 13,13 13,18 13,19
          14,6 14,8 14,13 14,19 14,20 15,2 15,5 15,6 15,7 15,9 15,11 16,2 16,3 16,7 16,12
          17,3 17,5 17,7 17,9 17,10 17,12 18,9 18,10 18,12 18,14 18,15 18,18 18,20 19,11
          19,12 19,13 19,14 19,17 19,18 20,7 20,8 20,10 20,13 21,9 21,12 21,14 21,16 21,18
          22,8 22,10 23,10 24,9 24,16 24,18
    seed37: pass, 110 windows (9 not judged before), 0 markers outside the stock rules,
          104981 stock markers
      windows (column,row): 0,7 0,15 1,16 2,2 2,11 3,7 3,9 3,11 4,9 4,10 4,14 4,15 4,17 4,18
          4,19 4,20 4,21 5,4 5,7 5,8 5,9 5,10 5,11 5,13 5,15 5,18 5,19 6,3 6,6 6,7 6,9 6,18
          7,0 7,3 7,6 7,8 7,11 8,4 8,7 9,3 9,4 9,8 9,9 9,11 9,12 10,4 10,5 10,10 10,13 10,17
          11,4 11,5 11,10 11,12 11,14 12,6 12,8 12,9 12,11 12,13 12,14 12,16 12,17 12,19
          13,9 13,17 14,3 14,4 14,5 14,6 14,7 14,12 15,3 15,4 15,5 15,6 15,7 15,8 15,9 16,3
          16,5 16,6 16,9 17,6 17,9 17,12 18,2 18,5 18,11 18,13 18,14 18,19 18,20 19,7 19,8
          19,15 20,8 20,11 20,12 20,14 20,15 21,8 21,13 21,14 22,8 22,9 23,8 23,10 24,9
          24,11
    seed32: pass, 110 windows (7 not judged before), 0 markers outside the stock rules,
          106851 stock markers
      windows (column,row): 0,13 1,6 1,7 1,12 1,13 1,16 2,7 2,8 2,10 3,6 4,15 4,21 5,6 5,8
          5,13 5,14 5,18 5,20 6,5 6,7 6,8 6,16 7,1 7,2 7,3 7,5 7,11 8,4 8,5 8,6 8,10 8,12
          9,4 9,12 10,2 10,7 10,8 10,12 10,16 10,20 11,3 11,5 11,10 11,11 11,12 11,13 11,14
          11,15 11,17 11,19 11,20 12,7 12,9 12,11 12,12 12,14 12,17 12,20 12,21 13,5 13,6
          13,7 13,8 13,10 13,11 13,14 13,15 13,17 13,20 13,21 14,3 14,13 14,15 14,16 15,4
          15,5 15,9 15,12 16,9 16,10 16,12 17,4 17,5 17,7 17,10 17,12 18,4 18,7 18,8 18,9
          18,10 18,11 18,12 18,20 19,7 19,9 19,11 19,13 19,14 19,15 19,16 20,9 20,12 20,13
          20,18 21,8 21,10 21,11 21,15 22,7
    seed27: pass, 110 windows (5 not judged before), 0 markers outside the stock rules,
          103003 stock markers
      windows (column,row): 0,8 0,14 0,15 0,16 2,6 2,7 3,7 3,8 4,5 4,6 4,9 4,10 4,13 4,16
          5,5 5,6 5,9 5,12 5,15 5,16 5,18 5,21 6,4 6,6 6,8 6,14 6,16 6,19 7,1 7,5 7,10 8,1
          8,2 8,3 8,4 8,5 8,8 8,9 8,10 9,3 9,6 9,8 9,10 10,2 10,3 10,7 10,8 10,9 10,10 10,11
          10,13 10,15 10,19 10,20 11,8 11,12 11,15 12,0 12,14 12,19 13,2 13,6 13,8 13,13
          13,16 13,18 13,19 13,21 14,6 14,8 14,14 14,15 14,16 14,17 14,18 15,2 15,3 15,6
          15,9 16,0 16,10 17,4 17,6 17,12 18,1 18,7 18,8 18,9 18,10 18,11 18,13 19,12 20,10
          20,12 20,14 20,16 20,17 20,18 21,8 21,9 21,10 21,15 21,17 22,9 22,10 22,12 23,8
          23,10 23,11 24,11
    seed24: pass, 110 windows (3 not judged before), 0 markers outside the stock rules,
          103767 stock markers
      windows (column,row): 0,8 1,9 1,10 1,16 1,20 2,10 2,11 3,6 3,9 3,14 3,18 4,8 4,9 4,12
          4,13 4,15 4,17 4,21 5,5 5,7 5,10 5,11 5,12 5,13 5,14 5,15 5,18 5,19 6,5 6,6 6,12
          6,16 6,19 7,0 7,5 7,6 7,7 7,8 7,9 8,2 8,3 8,5 8,6 8,7 8,12 9,1 9,8 9,9 9,10 10,2
          10,3 10,7 10,11 10,12 10,13 10,15 10,20 11,4 11,6 11,7 11,18 12,3 12,5 12,10 12,12
          12,13 13,2 13,6 13,8 13,9 13,14 13,16 13,17 13,20 14,4 14,5 14,8 14,9 14,10 14,13
          14,18 15,2 15,5 15,8 16,4 16,8 16,10 16,11 17,7 17,10 18,10 18,16 18,19 19,7 19,12
          19,14 19,17 20,8 20,10 20,14 21,8 21,9 21,10 21,12 22,9 22,10 23,17 24,8 24,10
          24,11
    seed41: pass, 110 windows (4 not judged before), 0 markers outside the stock rules,
          105054 stock markers
      windows (column,row): 0,9 0,16 0,19 1,6 2,9 2,10 2,11 2,12 3,11 3,15 4,9 4,14 4,15
          4,18 4,20 5,6 5,7 5,13 5,14 5,17 5,20 5,21 6,4 6,11 6,12 6,14 6,19 6,20 7,0 7,4
          7,6 8,1 8,2 8,6 8,7 8,8 9,1 9,2 9,6 9,7 9,8 9,12 10,2 10,4 10,5 10,6 10,9 10,12
          10,13 10,14 10,15 10,18 11,3 11,4 11,7 11,10 11,15 11,17 12,5 12,6 12,11 12,13
          12,14 12,15 12,16 12,17 12,19 12,20 13,9 13,10 13,16 13,18 14,3 14,6 14,9 14,10
          14,14 14,15 14,16 15,2 15,3 15,6 15,8 15,9 15,12 15,21 16,2 16,4 16,6 16,10 17,10
          17,12 18,6 18,10 18,12 18,14 19,8 19,10 19,11 19,16 20,8 20,15 20,17 21,7 21,8
          21,13 22,10 23,10 23,12 23,17
    seed47: pass, 110 windows (4 not judged before), 0 markers outside the stock rules,
          103868 stock markers
      windows (column,row): 0,5 0,15 1,6 1,9 1,10 2,7 2,12 3,5 3,8 3,18 4,9 4,10 4,14 4,15
          4,20 5,6 5,12 5,18 6,15 7,1 7,4 8,5 8,8 8,11 9,1 9,3 9,4 9,5 9,9 10,2 10,3 10,5
          10,13 10,17 10,18 10,20 11,4 11,7 11,8 11,13 11,15 11,17 11,18 11,20 12,1 12,7
          12,9 12,13 12,20 12,21 13,6 13,12 13,14 13,15 13,16 13,17 13,20 14,3 14,4 14,5
          14,8 14,9 14,14 14,16 14,20 14,21 15,4 15,10 16,4 16,7 16,12 17,3 17,4 17,6 17,8
          17,10 17,11 18,0 18,7 18,8 18,10 18,11 18,14 19,7 19,8 19,12 19,14 19,16 19,17
          19,18 19,19 20,9 20,11 20,13 20,14 20,15 21,7 21,8 21,9 21,11 21,14 21,16 21,18
          22,8 22,10 22,11 23,8 23,10 24,10 24,17
    seed49: pass, 110 windows (4 not judged before), 0 markers outside the stock rules,
          102857 stock markers
      windows (column,row): 0,15 1,7 1,8 2,6 2,7 2,11 3,5 3,8 3,11 3,14 3,15 4,6 4,8 4,10
          4,11 4,16 5,2 5,5 5,13 5,16 5,17 5,21 6,2 6,8 6,13 6,14 6,16 6,17 6,20 7,1 7,5
          7,10 7,12 8,1 8,2 8,5 8,8 8,9 9,3 9,4 9,6 9,12 10,3 10,7 10,8 10,15 10,18 11,4
          11,6 11,7 11,12 11,13 11,14 11,18 12,5 12,7 12,10 12,11 12,13 12,14 12,18 12,20
          13,2 13,3 13,4 13,8 13,12 13,16 13,21 14,3 14,4 14,6 14,10 14,11 14,12 14,13 14,18
          15,4 15,6 15,8 15,11 16,3 16,4 16,8 16,12 17,2 17,3 17,4 17,7 18,2 18,3 18,11
          18,12 18,14 18,19 18,21 19,7 19,13 19,15 19,19 20,11 20,12 20,15 20,17 21,7 21,9
          21,12 23,11 24,7 24,9
    seed25: pass, 110 windows (3 not judged before), 0 markers outside the stock rules,
          104673 stock markers
      windows (column,row): 0,14 0,15 1,7 1,15 2,7 2,9 2,11 3,8 3,12 4,8 4,12 4,15 4,16 4,20
          5,5 5,8 5,9 5,12 5,16 5,18 5,21 6,6 6,12 6,20 7,2 7,3 7,4 7,7 7,9 8,2 8,4 8,9 8,12
          9,6 9,8 9,11 9,12 10,0 10,1 10,3 10,4 10,8 10,9 10,17 10,21 11,3 11,7 11,8 11,11
          11,14 12,4 12,5 12,6 12,8 12,11 12,12 12,13 12,14 12,15 12,19 12,20 13,3 13,4 13,8
          13,9 13,11 13,15 13,17 13,20 14,6 14,11 14,14 14,18 14,20 15,6 15,8 15,9 16,7 16,8
          16,11 17,3 17,4 18,9 18,11 18,12 18,13 18,14 18,20 19,8 19,9 19,10 19,15 19,16
          19,21 20,7 20,8 20,9 20,14 20,15 20,18 21,9 21,10 21,12 21,20 22,9 22,10 22,12
          23,8 23,9 24,11
    seed18: pass, 110 windows (2 not judged before), 0 markers outside the stock rules,
          105974 stock markers
      windows (column,row): 0,10 0,14 0,16 1,7 2,7 2,8 2,9 2,11 2,12 3,8 3,9 3,11 3,17 4,6
          4,9 5,6 5,8 5,13 5,14 5,16 5,18 5,21 6,2 6,5 6,6 6,8 6,12 6,13 6,14 6,20 7,2 7,7
          7,8 7,9 7,12 8,3 8,10 8,11 8,12 9,1 9,4 9,6 9,9 9,11 9,12 9,21 10,4 10,6 10,7
          10,10 10,16 10,21 11,4 11,10 11,13 11,16 11,20 12,6 12,7 12,12 12,13 12,17 13,2
          13,3 13,5 13,13 13,17 13,18 13,19 13,20 14,4 14,5 14,6 14,7 14,9 14,17 14,21 15,4
          15,8 15,10 16,3 16,5 16,7 16,9 17,5 17,7 17,12 18,5 18,9 18,10 18,18 18,19 19,10
          19,11 19,13 19,14 19,15 19,16 19,17 20,9 20,12 20,15 20,16 21,7 21,8 21,12 21,13
          22,9 23,10 24,8
    seed31: pass, 110 windows (2 not judged before), 0 markers outside the stock rules,
          104102 stock markers
      windows (column,row): 0,14 1,6 1,7 1,11 2,0 2,9 3,5 3,8 3,10 3,14 3,17 4,7 4,11 4,15
          4,20 4,21 5,3 5,5 5,13 5,15 5,19 5,21 6,4 6,5 6,6 6,7 6,8 6,21 7,1 7,4 7,8 7,11
          8,9 9,0 9,1 9,8 9,9 9,10 9,11 10,2 10,10 10,19 11,3 11,5 11,9 11,10 11,11 11,12
          11,14 11,16 11,18 11,19 11,20 12,7 12,8 12,13 12,17 13,6 13,7 13,8 13,9 13,10
          13,12 14,6 14,7 14,8 14,11 14,12 14,13 14,14 14,16 14,18 14,19 15,5 15,6 15,8 16,3
          16,6 16,7 16,9 16,10 16,12 17,2 17,5 17,7 18,2 18,3 18,4 18,8 18,9 18,11 18,12
          18,15 18,17 18,19 19,8 19,9 19,10 19,11 19,17 20,13 20,14 20,15 20,16 22,9 23,8
          23,9 23,11 24,9 24,13
    seed33: pass, 110 windows (2 not judged before), 0 markers outside the stock rules,
          105537 stock markers
      windows (column,row): 0,21 1,10 2,8 3,8 3,14 3,15 3,17 3,19 4,5 4,6 4,8 4,10 4,14 4,15
          4,16 4,17 4,18 5,5 5,6 5,9 5,10 5,11 5,12 5,13 5,18 5,19 5,21 6,5 6,8 6,10 6,12
          6,18 7,1 7,3 7,4 7,7 7,10 8,1 8,6 8,9 9,4 9,5 9,6 9,8 9,12 10,4 10,7 10,10 10,11
          10,16 10,17 10,18 10,21 11,6 11,10 11,13 11,18 11,20 11,21 12,4 12,10 12,11 12,13
          12,18 12,21 13,3 13,6 13,8 13,10 13,11 13,12 13,14 13,15 13,16 13,17 14,4 14,5
          14,7 14,8 14,14 14,15 14,16 15,5 15,6 15,8 15,9 15,10 15,12 16,10 16,11 17,4 17,5
          17,6 17,9 17,10 18,7 18,9 18,11 18,12 18,19 19,11 19,13 19,15 19,18 20,12 20,16
          21,12 21,14 21,15 22,8
    seed4: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          106082 stock markers
      windows (column,row): 0,13 0,14 0,16 1,15 2,8 2,9 2,10 2,12 3,6 3,10 4,6 4,9 4,11 4,12
          4,13 4,17 4,18 4,20 5,6 5,7 5,12 5,14 5,16 5,20 6,3 6,9 6,12 7,1 7,2 7,4 7,5 7,7
          7,8 7,21 8,6 8,8 8,9 8,10 8,11 8,12 9,6 9,7 9,8 9,9 9,11 9,12 10,5 10,9 10,11
          10,13 10,14 10,17 10,19 10,20 11,10 11,11 11,13 11,15 11,16 11,18 12,3 12,5 12,9
          12,15 12,18 13,2 13,3 13,6 13,7 13,11 13,13 13,14 13,15 13,20 14,4 14,7 14,8 14,14
          14,21 15,2 15,3 15,8 15,9 15,10 15,11 16,5 16,6 16,8 16,10 17,2 17,9 17,11 18,10
          18,11 18,18 19,8 19,14 19,15 20,9 20,11 20,12 20,13 20,15 20,16 21,8 21,10 21,18
          23,11 24,9 24,10
    seed22: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          104900 stock markers
      windows (column,row): 1,8 1,9 1,10 2,6 2,8 2,9 4,10 4,13 4,14 4,19 4,21 5,9 5,10 5,11
          5,13 5,15 6,4 6,6 6,8 6,9 6,10 6,13 7,2 7,3 7,7 7,9 7,11 8,5 8,9 8,10 9,6 9,7 9,10
          9,12 10,5 10,7 10,13 10,16 10,17 10,18 10,19 11,4 11,5 11,11 11,13 11,16 11,17
          11,18 11,20 12,3 12,12 12,13 12,14 12,15 12,16 13,6 13,9 13,10 13,11 13,12 13,14
          13,16 13,18 13,20 14,4 14,6 14,7 14,11 14,12 14,15 15,2 15,7 16,2 16,7 16,10 16,11
          17,3 17,6 17,7 18,6 18,8 18,9 18,10 18,13 18,14 18,18 18,19 18,20 19,14 19,16
          19,17 20,7 20,8 20,9 20,12 20,13 20,16 20,18 21,8 21,9 21,11 21,12 21,17 22,8
          22,11 23,9 23,10 23,11 24,9 24,19
    seed28: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          105134 stock markers
      windows (column,row): 0,16 1,10 1,14 2,6 2,9 2,11 2,12 3,9 3,12 4,7 4,12 4,16 4,20 5,0
          5,9 5,10 5,11 5,14 5,20 5,21 6,6 6,9 6,11 6,13 6,14 7,1 7,5 7,8 7,10 8,1 8,3 8,12
          9,1 9,3 9,4 9,12 10,3 10,4 10,5 10,11 10,21 11,3 11,5 11,7 11,13 11,17 11,18 11,19
          11,20 12,6 12,11 12,21 13,3 13,4 13,5 13,9 13,12 13,13 13,15 13,21 14,3 14,6 14,8
          14,10 14,14 14,15 14,21 15,4 15,5 15,9 15,10 15,11 16,0 16,4 16,9 16,11 17,4 17,5
          17,7 17,9 17,10 17,12 18,2 18,4 18,7 18,12 18,15 18,16 18,19 19,7 19,10 19,11
          19,12 19,14 19,16 19,19 20,8 20,9 20,12 20,14 20,17 20,18 21,8 21,9 21,12 21,15
          22,9 23,8 23,10 24,10
    seed29: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          105248 stock markers
      windows (column,row): 0,14 0,15 1,6 1,7 1,12 1,15 2,8 3,6 4,7 4,8 4,9 4,11 4,14 4,16
          4,17 4,18 4,21 5,5 5,6 5,8 5,11 5,12 5,13 5,16 5,17 5,19 6,3 6,11 6,15 6,16 7,2
          7,5 7,7 7,11 8,2 8,9 8,10 8,12 9,6 9,12 10,4 10,7 10,12 10,17 10,20 11,6 11,8 11,9
          11,12 11,14 11,18 11,20 12,2 12,5 12,7 12,9 12,12 12,13 12,15 12,17 12,19 12,20
          13,2 13,3 13,8 13,17 13,21 14,2 14,4 14,7 14,10 14,11 14,13 14,17 14,18 14,19 15,4
          15,10 15,11 16,6 16,7 16,8 16,12 17,5 17,11 17,21 18,3 18,7 18,8 18,9 18,10 18,11
          18,12 19,7 19,10 19,13 19,16 19,19 20,8 20,9 20,11 20,16 21,9 21,13 21,16 21,18
          22,8 22,9 22,10 24,8
    seed39: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          106422 stock markers
      windows (column,row): 1,6 1,8 1,11 1,13 2,0 2,8 2,11 3,5 3,6 3,8 3,13 3,14 4,10 4,11
          4,15 4,16 4,17 4,21 5,8 5,10 5,12 5,16 5,17 5,19 6,3 6,6 6,8 6,14 7,1 7,3 7,6 7,7
          7,8 7,11 8,1 8,2 8,7 8,11 9,2 9,6 9,11 10,4 10,6 10,7 10,11 10,12 10,14 10,20 11,3
          11,6 11,11 11,12 11,14 11,15 11,17 11,18 11,21 12,3 12,6 12,8 12,9 12,11 12,12
          12,15 12,16 12,17 12,18 12,20 13,4 13,8 13,16 13,18 13,19 14,4 14,7 14,13 14,15
          14,17 15,4 15,8 16,5 16,6 16,8 16,9 16,11 16,12 17,3 17,6 17,7 18,7 18,11 18,16
          19,7 19,9 19,13 19,14 20,9 20,10 20,13 20,16 20,18 20,21 21,7 21,10 21,11 21,12
          22,8 23,8 23,11 24,8
    seed43: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          104769 stock markers
      windows (column,row): 0,16 2,7 2,10 3,10 4,8 4,9 4,13 4,14 4,15 4,16 4,18 4,19 4,20
          4,21 5,3 5,5 5,8 5,11 5,16 5,18 5,19 6,4 6,7 6,9 6,10 6,13 6,15 7,2 7,3 7,6 7,9
          7,12 8,1 8,3 8,4 8,5 8,9 9,2 9,7 9,11 10,2 10,5 10,9 10,10 10,18 10,20 11,12 11,14
          11,16 11,18 11,19 11,20 12,5 12,6 12,10 12,12 12,14 12,16 12,18 12,20 12,21 13,6
          13,13 13,20 14,4 14,5 14,7 14,8 14,10 14,13 14,16 15,2 15,4 15,6 15,7 15,8 16,5
          16,8 16,11 17,2 17,3 17,6 17,8 17,12 18,4 18,7 18,8 18,9 18,11 18,13 18,15 19,7
          19,10 19,11 19,13 19,14 19,18 20,8 20,13 20,15 21,7 21,9 21,11 21,12 21,14 21,15
          21,17 22,10 24,8 24,15
    seed44: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          105622 stock markers
      windows (column,row): 0,15 1,15 2,7 2,8 3,0 3,5 3,7 3,8 3,13 3,14 3,20 4,4 4,5 4,6 4,8
          4,9 4,11 4,12 4,13 4,14 4,16 5,6 5,7 5,8 5,13 5,17 5,18 6,2 6,4 6,5 6,12 6,21 7,0
          7,2 7,4 7,8 7,9 7,12 8,0 8,1 8,3 8,6 8,7 8,11 8,12 9,5 9,11 10,2 10,3 10,4 10,5
          10,7 10,11 11,3 11,8 11,13 11,14 11,15 11,16 11,17 11,20 11,21 12,3 12,6 12,11
          12,13 12,15 12,17 12,18 13,3 13,7 13,10 13,13 13,20 13,21 14,5 14,6 14,14 14,18
          15,5 16,6 17,4 17,6 17,8 17,10 17,12 18,3 18,12 18,20 19,8 19,12 19,13 20,8 20,9
          20,10 20,11 20,12 20,17 20,18 21,8 21,9 21,10 21,11 21,12 21,13 21,14 21,16 22,8
          23,12 24,10
    seed45: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          106283 stock markers
      windows (column,row): 0,14 1,13 1,15 2,10 3,6 3,7 3,8 3,9 3,10 4,5 4,6 4,15 4,17 5,8
          5,9 5,12 5,13 5,15 6,5 6,12 7,1 7,4 7,6 7,7 7,8 7,12 8,3 8,4 8,9 9,3 9,10 9,11
          10,6 10,11 10,13 10,16 10,21 11,3 11,4 11,5 11,7 11,10 11,11 11,13 11,14 11,16
          11,17 11,18 12,5 12,6 12,7 12,8 12,11 12,12 12,13 12,14 12,16 12,18 12,21 13,5
          13,6 13,7 13,8 13,14 13,15 13,17 13,18 13,19 14,4 14,9 14,10 14,13 14,20 14,21
          15,3 15,5 16,3 16,4 16,6 16,8 16,10 16,11 17,2 17,4 17,5 17,7 17,9 17,11 18,5 18,6
          18,8 18,11 18,12 18,19 19,8 19,9 19,12 19,13 19,14 20,7 20,10 20,12 20,13 20,17
          21,12 21,15 21,16 22,9 22,10 23,21
    seed50: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          104224 stock markers
      windows (column,row): 0,13 0,14 0,16 1,0 1,14 1,15 2,6 2,8 2,11 3,5 3,6 3,16 4,5 4,8
          4,16 4,17 5,6 5,7 5,13 5,14 5,16 5,18 6,4 6,12 6,14 7,1 7,2 7,3 7,4 7,5 7,7 8,2
          8,3 8,4 8,8 8,11 8,12 9,5 9,6 9,11 10,2 10,12 10,16 10,17 10,18 10,20 11,4 11,6
          11,9 11,10 11,11 11,12 11,15 12,4 12,9 12,11 12,15 12,16 12,17 12,18 12,19 12,21
          13,3 13,4 13,8 13,9 13,11 13,13 14,3 14,6 14,7 14,9 14,15 15,3 15,5 15,6 15,8 16,4
          16,7 16,10 16,11 17,2 17,5 17,7 17,9 17,10 17,12 18,4 18,6 18,7 18,11 18,13 19,7
          19,8 19,9 19,11 19,16 19,17 19,19 19,20 20,10 20,11 20,16 21,8 21,14 21,15 23,8
          24,7 24,18 24,20
    seed57: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          106293 stock markers
      windows (column,row): 1,7 1,14 2,6 2,7 2,11 3,9 3,16 4,9 4,16 4,17 4,21 5,4 5,7 5,8
          5,14 5,16 5,18 6,4 6,6 6,14 6,20 7,2 7,3 7,5 7,7 7,9 7,10 7,11 8,4 8,6 8,7 8,8 9,6
          9,7 9,8 9,9 9,11 9,12 10,2 10,3 10,6 10,9 10,11 10,15 10,19 11,4 11,6 11,7 11,8
          11,12 11,15 11,16 11,18 11,19 12,6 12,13 12,14 12,18 12,21 13,9 13,12 13,15 13,18
          13,19 14,3 14,6 14,8 14,9 14,13 14,15 15,2 15,5 15,10 15,11 16,4 16,6 16,7 16,8
          16,9 16,12 17,3 17,6 17,10 17,11 17,12 18,6 18,8 18,10 18,11 18,19 18,20 19,7
          19,11 19,12 19,16 20,9 20,11 20,12 20,13 20,15 21,9 21,11 21,14 22,10 23,8 23,11
          23,15 24,10 24,11 24,18
    seed59: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          105393 stock markers
      windows (column,row): 1,6 1,7 1,13 1,16 3,6 3,8 3,15 4,7 4,12 4,13 4,14 4,16 4,20 5,5
          5,10 5,12 5,13 5,14 5,18 6,5 6,6 7,1 7,4 7,5 7,7 8,1 8,2 8,3 8,4 8,8 8,10 8,12 9,2
          9,6 9,7 9,8 9,9 10,0 10,4 10,8 10,11 10,13 10,16 11,4 11,8 11,12 11,14 11,15 11,17
          11,19 11,20 11,21 12,3 12,5 12,9 12,10 12,14 12,15 12,16 12,18 12,19 13,6 13,7
          13,9 13,12 13,15 13,16 13,20 13,21 14,4 14,7 14,8 14,9 14,15 14,16 14,18 15,3 15,4
          15,8 15,9 16,3 16,4 16,6 16,8 16,9 16,11 17,6 17,8 17,9 18,6 18,7 18,13 18,14
          18,17 18,18 18,19 19,12 19,13 19,17 20,16 20,17 20,20 21,8 21,12 21,13 21,14 22,10
          23,8 23,10 23,11
    seed60: pass, 110 windows (1 not judged before), 0 markers outside the stock rules,
          105187 stock markers
      windows (column,row): 0,7 0,15 1,6 1,8 1,9 2,6 2,8 2,12 3,5 3,7 3,15 3,16 4,0 4,6 4,9
          4,10 4,11 4,15 4,17 4,20 5,5 5,7 5,10 5,12 5,21 6,3 6,4 6,6 6,8 6,10 6,14 6,15 7,3
          7,6 7,8 7,11 8,2 8,9 8,11 9,7 10,3 10,6 10,9 10,11 10,13 10,14 10,20 11,3 11,5
          11,14 11,18 11,19 12,5 12,9 12,12 12,13 12,15 12,17 12,18 12,20 12,21 13,9 13,11
          13,15 13,17 13,18 13,19 14,3 14,7 14,13 14,14 14,17 15,2 15,3 15,5 15,7 15,8 15,9
          16,3 16,4 16,5 16,7 16,9 16,11 16,12 17,9 17,10 18,4 18,9 18,11 18,12 18,16 18,17
          19,8 19,9 19,10 19,12 19,13 19,14 19,19 20,7 20,11 20,15 20,18 21,9 21,10 21,12
          21,15 22,8 23,10
    judged together: 385 of 550 windows
    never judged: 165, of which 42 lie in the notch and hold no cell (marked n)
      0,0 0,1 0,2 0,3 0,4 0,6 0,11 0,12 0,17 0,18 0,20 1,1 1,2 1,3 1,4 1,5 1,17 1,18 1,19
          1,21 2,1 2,3 2,4 2,5 2,13 2,14 2,15 2,16 2,17 2,18 2,19 2,20 2,21 3,1 3,2 3,3 3,4
          3,21 4,1 4,2 4,3 5,1 6,0 6,1 7,13 7,14 7,15 7,16 7,17 7,18 7,19 7,20 8,13 8,14
          8,15 8,16 8,17 8,18 8,19 8,20 8,21 9,13 9,14 9,15 9,16 9,17 9,18 9,19 9,20 11,0
          11,1 11,2 13,0 13,1 14,0 14,1 15,0 15,1 15,13 15,14 15,15 15,16 15,17 15,18 15,19
          15,20 16,1 16,13 16,14 16,15 16,16 16,17 16,18 16,19 16,20 16,21 17,1 17,13 17,14
          17,15 17,16 17,17 17,18 17,19 17,20 19,0n 19,1n 19,2n 19,3n 19,4n 19,5n 19,6n
          20,0n 20,1n 20,2n 20,3n 20,4n 20,5n 20,6n 21,0n 21,1n 21,2n 21,3n 21,4n 21,5n
          21,6n 22,0n 22,1n 22,2n 22,3n 22,4n 22,5n 22,6n 22,13 22,14 22,15 22,16 22,17
          22,18 22,19 22,20 22,21 23,0n 23,1n 23,2n 23,3n 23,4n 23,5n 23,6n 23,7 23,13 23,14
          23,16 23,18 23,19 23,20 24,0n 24,1n 24,2n 24,3n 24,4n 24,5n 24,6n 24,12 24,21
    placed cells in the never-judged windows: 197 of 115245 (0.17%); 68 of the windows lie
          under a macro (marked s), 8 macros
    never judged, with their placed cells: 0,0:6 0,6:1 0,17:8 0,18:8 0,20:9 2,5:29 3,4:2
          3,21:6 6,0:16 6,1:2 11,0:19 11,2:2 13,0:11 13,1:1 14,0:14 14,1:2 15,0:17 15,1:2
          16,21s:1 17,1:1 22,21s:1 23,7:11 23,13:2 23,14:1 23,18:19 24,21:6
    never judged and holding no placed cell: 139

**Result.** The sign-off run's own draw and the 29 seeds judged 385 of the 550 windows,
every window that 46 probes and the sign-off run drew, and found no marker outside the
stock rules in any of them. 165 windows were never judged:

- 42 in the notch, which holds no cell;
- 68 under the eight SRAMs of the north band (marked s where they hold a cell), which are
  black boxes with no layout in the GDS;
- 55 others near the die's edges: 24 in the south-west corner (rows 0 to 5 of columns 0
  to 6), 10 along the west edge, 11 along the south edge (rows 0 to 2 of columns 11 to
  17), 9 along the east edge (columns 23 and 24) and one on the north edge (3,21).

Together they hold 197 of the 115,245 placed cells (0.17%), at most 29 in one window
(2,5); 139 of them hold no placed cell, only fill, decap and tap cells and the wires that
cross them. The check's draw appears to follow the placed cells: the windows that the 46
probes drew ten times or more are those of the dense rows, and the never-drawn ones are
nearly empty.

**Not judged.** The deck never ran on those 165 windows. The 55 edge and corner windows
hold 195 placed cells, tap, fill and decap cells and routing, and no other check of the
project reads their layers against the deck's rules. The router's own check and the
sign-off routing check cover the whole die, and found no marker. More seeds hardly reach
them: the last 20 probes added 17 windows to the first 26 probes' 368. ``make
deck-coverage`` was not run from an empty folder (about 4 hours 20 minutes with five
seeds side by side).

