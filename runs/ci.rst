Continuous integration
======================

CI runs ``bash .ci/run`` on a fresh clone with an empty home folder. The script makes sure
that the tools are present, then runs ``make ci``, the test command of the README. That
target runs the function checks (the model's self-test, the unit benches and the sign-off
command's lock, design, bench, mutants and coverage checks) beside the layout (synthesis,
floorplan and global placement, then the flow checks in both modes, the floorplan and scan
check and the sign-off command's early run on the placed database). A fresh clone has an
empty ``build/``, so every stage runs.

Install step
------------

The EDA tools of this machine lie in ``/usr/local/bin`` and ``/opt``, and ``.ci/run`` puts
``/usr/local/bin`` on the path first, because ``/usr/bin`` holds older Verilator and Icarus
builds. A command that is missing is installed from Debian, and NumPy is installed for
whichever ``python3`` the path gives.

.. list-table::
   :header-rows: 1

   * - Needed
     - Installed from
   * - ``make``, ``g++``, ``perl``, ``python3``, ``time``, ``verilator``, ``iverilog``,
       ``klayout``
     - the Debian package of the same name
   * - NumPy
     - ``python3-numpy`` for Debian's Python, pip for any other (such as a pyenv one)
   * - ``openroad``, ``yosys``, ``signoff``, OpenROAD-flow-scripts and its ASAP7 platform
     - no registry, so the script stops and names them

Nothing is fetched when every tool is present, and the step then takes under a second. The
install path was tried in two ways. In a minimal Debian 13 root file system, made with
``debootstrap --variant=minbase trixie`` and entered with ``chroot``, the script installed
the Debian packages in 34 s and stopped on the tools that no registry provides::

    ci: installing Debian packages: make g++ python3 time verilator iverilog klayout python3-numpy
    ci: not installed and not installable from a package registry: openroad yosys signoff OpenROAD-flow-scripts(/opt/orfs/flow) asap7-platform

Afterwards the root held Verilator 5.032, Icarus 12.0, KLayout 0.30.0 and NumPy 2.2.4 for
Python 3.13. With a new virtual environment without NumPy first on the path, the script
installed NumPy 2.4.6 into it with pip in 3 s::

    ci: installing Python packages for /tmp/venvtest/bin/python3: numpy

Run time
--------

Each part of ``make ci`` was timed on a fresh clone, with the sign-off lock beside it, on
this machine while other flow runs shared it. The load average is given beside each run.

.. list-table::
   :header-rows: 1

   * - Part
     - Before (s)
     - After (s)
   * - model self-test and unit benches
     - 63
     - 29
   * - sign-off function checks (bench, coverage and mutants side by side)
     - 152
     - 155
   * - synthesis (Yosys 167 to 171 s, of which ABC 129 s)
     - 182
     - 187
   * - floorplan (four stages)
     - 51
     - 51
   * - global placement (stage 3_3 alone 326 and 307 s)
     - 342
     - 325
   * - flow checks, func and shift
     - 36
     - 23 and 29, side by side
   * - floorplan and scan check
     - about 25
     - 33, side by side
   * - sign-off early run
     - about 85
     - 95, side by side
   * - checks on the placed database, together
     - 145
     - 95
   * - whole run
     - 721 (12 min 1 s), load 1.9 to 4
     - 659 (10 min 59 s), load 4.5 to 12.7

The function checks end after about three minutes, while synthesis still runs, so the run
time is that of the layout. The four checks on the placed database used to run one after
another. They only read the database, so ``make ci`` now runs them side by side, and the
early run, which reads each mode at every corner, sets their length. With six jobs at the
top level, the model self-test now also runs beside the unit benches.

Synthesis and global placement take 8.5 of the 11 minutes. ABC maps the modules one after
another on one core, and global placement keeps about 2.5 of its eight threads busy. Both
stages make the netlist and placement that sign-off judges, so their settings were not
changed to save time. The 26 to 31 minutes of the previous rehearsal did not recur, even
with a load of up to 13.7 from other runs.

Port buffer check
-----------------

The floorplan and scan check (``scripts/check_floorplan.tcl``, run by ``make
check-floorplan`` in CI and by ``make check-pins`` on later databases) holds every signal
port to a port buffer. An input port must drive exactly one pin, the input of a buffer,
and an output port must be driven by exactly one pin, the output of a buffer. A port whose
net is shared with another port also fails. The clock ports ``clk`` and ``axi_clk`` are
left out, because their root buffers are placed at the clock tree stage. An input that
drives nothing has no buffer to check and is listed. These are the eleven inputs that the
register map ignores (``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]`` and
``s_axi_wdata[31:25]``).

On the global placement of the CI run, and on the clock tree database of run ``base``
(``make check-pins``), every one of the 399 other ports passed::

    Port buffers
      note  11 inputs drive nothing: s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], ...
      ok    signal ports on exactly one buffer pin: 399

To see the check fail, a copy of the global placement of run ``base`` had the port buffers
of ``scan_in[0]`` and ``irq`` taken out in OpenROAD, with each buffer's inner pins moved
onto the port's net:

.. code-block:: tcl

    read_db good.odb
    set block [ord::get_db_block]
    foreach port {scan_in[0] irq} {
      set bterm [$block findBTerm $port]
      set port_net [$bterm getNet]
      set buffer [[lindex [$port_net getITerms] 0] getInst]
      set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
      set inner [[$buffer findITerm $pin] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$inner getITerms] {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbNet_destroy $inner
    }
    write_db bare.odb

``make check-floorplan CHECK_DB_global=bare.odb`` then failed with exit status 2 and named
both ports::

      FAIL  signal ports on exactly one buffer pin: 397, without a port buffer: irq (reaches INVx1_ASAP7_75t_L/Y), scan_in[0] (reaches SDFHx1_ASAP7_75t_L/SI)
    check_floorplan: 78 checks, 1 failed

Port buffers at their pins, and the lowered SRAMs
-------------------------------------------------

The port buffer check now also fails on a buffer more than 10 um from its pin (centre to
centre). On the global placement of run ``base`` it failed with exit status 2 on 232
ports, the farthest 137.9 um away::

      note  farthest port buffer 137.9 um from its pin
      FAIL  signal ports on exactly one buffer pin within 10.0 um: 232, without a port buffer: frame_in_data[0] (buffer 122.3 um from the pin), ...

The same placement with the port buffers moved by the new step of the flow passed
(farthest 5.0 um), and so did the placement of run ``pins`` (farthest 4.4 um).

A rehearsal on a clean clone of 262b41d with an empty HOME, while run ``pins`` placed on
eight threads beside it, failed after 11 minutes 56 seconds, since the floorplan check
still held the SRAMs to the band's old depth::

      FAIL  u_frame_store/u_frame1/u_ram is in the north band
      FAIL  u_weight_buffer/u_weight1/u_ram is in the north band

The check now allows the row pitch between the stacked SRAMs. The next rehearsal, on
b25b808 under the same load, passed in 894 seconds (exit status 0).

Later rehearsals on clean clones with an empty HOME passed on d002d0b in 19 minutes
(1,140 s), beside a sign-off run, and on 984a4d8 in 13 minutes 53 seconds (833 s) with
the machine otherwise idle.

A rehearsal on a clean clone of b7d12d2 (the slew margin of the flow and the ECO's slew
and V1 steps in) with an empty HOME, beside the sign-off command on run ``cuts``, passed
in 15 minutes 36 seconds (936 s, exit status 0). Its early sign-off on the placed
database ended in SIGNOFF PARTIAL with every judged check passing.

A rehearsal on a clean clone of b4bc5eb (the flow in name order) with an empty HOME, on a
machine that ran at 2.0 GHz and beside the synthesis and placement of run ``order``,
passed in 28 minutes 7 seconds (1,687 s, exit status 0), over the aim of 20 minutes and
well within the limit of 180. Its early sign-off ended in SIGNOFF PARTIAL with every
judged check passing.

A second rehearsal, on a clean clone of e68771e (the views of run ``order``), ran at
``nice`` 10 beside the sign-off command and the block's checks of run ``order``, with a
load average near 32 on 15 cores. It passed in 52 minutes 1 second (3,121 s, exit status 0): well
within the limit of 180 minutes, but under that load far over the aim of 20, which the
earlier rehearsals on a quieter machine met or came near.

A rehearsal on a clean clone of e11eb72 (the RTL and clock tree of release 1.1), with an
empty HOME and a copy of the shared folder beside it, ran beside the clock-tree and
global-route stages of runs ``gating`` and ``dcsram`` and three drc runs (load average
11 to 13 on 15 cores). It passed in 29 minutes 43 seconds (exit status 0): the model and
table checks, both unit benches (the I/O bench with its new clock-gate model and input
timing), ``signoff run --only lock,design,bench,mutants,coverage`` (lock 3 of 3, design
14 of 14, bench 15 of 15, coverage 3 of 3, mutants 2 of 2), the flow through global
placement with its checks, and ``signoff run --early``.

A rehearsal on a clean clone of a5f7646 (release 1.1 signed off: views and records only
changed since e11eb72's inputs), the same way, beside a drc run of six threads, passed in
26 minutes 15 seconds (exit status 0), ending ``ci: make ci passed in 26 min 15 s``.

A rehearsal on a clean clone of 970e552 (the deck coverage target and its scripts; no
design or flow input changed since a5f7646), with an empty HOME and a copy of the shared
folder beside it, ran beside five and then three drc runs of three threads each (load
average 11 to 15 on 15 cores). It passed in 31 minutes 55 seconds (exit status 0), ending
``ci: make ci passed in 31 min 55 s``. The commits after it change only documents.

Release 1.2 adds ``ci-eco`` to ``make ci``: it applies the patches of ``eco/saturation`` to a copy (``make eco-sources``, failing if a patch no longer applies), generates the patched cases and checks that release 1.1's cases come out unchanged (``make eco-cases``, about 12 s), and runs ``signoff run signoff/dewberry_gru_saturation.toml --only lock,design,bench``, 16 bench runs on the patched RTL in about 65 s. It runs beside the other two CI targets and adds about 2 minutes of work. The install step now also installs ``patch`` where it is missing.

A rehearsal on a clean clone of ec94bfa (release 1.2's ECO stage and its sign-off configuration), with an empty HOME and a copy of the shared folder beside it, ran beside the views of the ECO database (four sessions of four threads). It passed in 22 minutes 30 seconds (exit status 0), ending ``ci: make ci passed in 22 min 30 s``, with ``lock``, ``design`` and ``bench`` of the saturation configuration passing.

A rehearsal on a clean clone of d7e2369 (``make eco-sources`` and ``eco-cases`` as file targets, the run ``sat1`` records), the same way, beside the ECO stage's edits and timing sessions of up to two threads, passed in 26 minutes 32 seconds (exit status 0), ending ``ci: make ci passed in 26 min 32 s``. The commits after it change the ECO stage script, which CI does not run, and documents.

``ci-eco`` also runs ``make eco-unit``, the unit bench of ``SATURATED`` in the patched register file and its two runs that must fail (eco/saturation/README.rst), which takes about 16 s beside the bench.

A rehearsal on a clean clone of a3e6b9c (run ``sat2``'s records and the unit bench of ``SATURATED``), the same way, passed in 22 minutes 31 seconds (exit status 0), ending ``ci: make ci passed in 22 min 31 s``; it ran beside the first eight minutes of run ``release12``'s detailed route, which was then held until the rehearsal ended (runs/signoff.rst).

Release 1.3 moves ``make ci`` to release 1.3's sources: the function checks run on the patched copy, and ``ci-eco`` runs ``make eco-unit``, the row of eight engines at the stall rule (``make eco-stall-row``, about 140 s) and the runs ``sizeblock`` and ``stepend`` on the RTL of releases 1.2 and 1.3 (``make eco-release12-runs``, about 2.5 minutes).

A rehearsal on a clean clone of b318411, with an empty HOME and a copy of the shared folder beside it, failed after 2 minutes 12 seconds: the case generator in the patched copy stopped with ``ModuleNotFoundError: No module named 'casefiles'``. The model's self-test had written Python's byte-code cache into model/, which the copy's target listed among its sources, so the sub-make of ``eco-stall-row`` copied the sources again while the cases were generated from them. 1ac1477 leaves the caches out of that list. A rehearsal on a clean clone of 1ac1477, the same way, beside run ``release13``'s placement, clock tree and global route, passed in 20 minutes 23 seconds (exit status 0), ending ``ci: make ci passed in 20 min 23 s``.

A rehearsal on a clean clone of a65b7c6 (run ``release13``'s views, record and documents), the same way, with the machine otherwise near idle, passed in 20 minutes 35 seconds (exit status 0), ending ``ci: make ci passed in 20 min 35 s``. The commits after it change documents and add a row of the project's own to signoff/pending, with which ``lock`` passes.

A rehearsal on a clean clone of b05a342 (the stall rule's cap and raise rule in the documents), the same way, with the machine otherwise idle, passed in 22 minutes 30 seconds (exit status 0), ending ``ci: make ci passed in 22 min 30 s``.

A rehearsal on a clean clone of 09fc537 (the reason for the raise rule restated in the Interface and the specification), with an empty HOME and the machine otherwise idle, passed in 19 minutes 50 seconds (exit status 0), ending ``ci: make ci passed in 19 min 50 s``.

Not checked
-----------

The install step was not run on a machine without the EDA tools, which no registry
provides, so the Debian packages were installed in a separate root. The run times were
measured on a shared machine, and a run under the load of detailed routing on twelve
threads was not timed. The port buffer check has run on the final databases of runs ``slew`` and ``cuts``
(``check-pins`` in ``make signoff``).
