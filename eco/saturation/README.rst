Saturation status testbench
===========================

Release 1.2 adds ``SATURATED`` (``IRQ_STATUS`` bit 10) to release 1.1 as patches in this folder, which ``make eco-sources`` applies to a copy in ``build/eco/src``. Besides the RTL, they change three parts. The reference model reports for every step whether it clipped a requantized sum of an active row (``model.patch``). The case generator writes that flag next to the five files of every case and adds two cases (``generator.patch``). The testbench follows the bit in every run and adds the run ``saturation`` (``tb.patch``).

Cases and plusargs
------------------

The cases are generated in the copy, not committed. After ``make eco-sources`` you run the patched generator there::

    cd build/eco/src && python3 tests/gen_cases.py

It writes the cases of release 1.1 again, byte for byte, and adds a saturation file to each, and the cases ``clipping`` and ``clipedges``. You can check the first part with ``cmp`` against ``tests/cases`` of the project. The generator takes about 12 s.

The bench reads its cases from the folder that ``+cases`` names (default ``tests/cases``), so every run of release 1.2 takes ``+cases=build/eco/src/tests/cases``. A run stops with a failure when a case has no saturation file.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.saturation.hex``
     - 32 bits
     - One word per frame, in record order, after the usual comment line. Bit 0 is set when the model's step for that frame clipped a requantized sum of an active row. Frames with ``ACTIVE`` zero give 0.

``python3 model/gru_model.py verify`` compares the saturation file too, when there is one.

Checks in every run
-------------------

The state sink ORs a step's flag into the expected bit once it has checked the step's last state word, because the engine sets the bit at the step's end, before state-out. A core reset clears the expected bit, and so does every write to ``IRQ_STATUS`` with bit 10 set. Every register check of a case (the check flag) then compares bit 10 together with the other bits. No step can end between the last state word and such a check, because the next frame is only sent after it. ``large`` and ``core_reset`` run no checked record, so they read bit 10 at their end. ``registers`` expects ``IRQ_ENABLE`` to read 0x7FF after a write of all ones, and ``utterances`` enables all eleven bits.

The cases of release 1.1 that clip are ``corners`` (every frame), ``rounding`` (every frame) and ``gatechange`` (frame 4, which runs in ``framing``).

New cases
---------

All gates run at scale 1 and shift 0, and the weights and biases are small, so only a few planted sums can clip. Each depends on one input element, which the frames set to stay in range or to clip.

.. list-table::
   :header-rows: 1

   * - Case
     - H
     - X
     - Frames
     - Planted sums and frames
   * - ``clipping``
     - 8
     - 8
     - 5
     - The r sum of neuron 0 (first pass, lane 0), the nx sum of neuron 5 (lane 1), and the z sum of neuron 6, whose bias of -40,000 only an active row's input brings back into range. Frame 0 clips in one row and one lane. In frame 1 four rows are idle and only their bias clips. Frames 2 and 3 run back to back with a clip only in the first pass of frame 3. Frame 4 runs row 0 alone, which starts, clips and ends its utterance in one step
   * - ``clipedges``
     - 16
     - 16
     - 7
     - The r sum of neuron 0 (group 0) has a bias of 40,000, which clips unless the row's input is at least 57, so idle rows always clip there. Row 6 ends after frame 1 and starts again, clipping, in frame 4, each time in back-to-back steps. Frame 6 clips and frame 5 does not. Segment 1 is no size change but a second image of the same sizes whose biases are all 2\ :sup:`31` - 1, so that every sum clips. No record uses it

The run ``saturation``
----------------------

The run takes about 19,600 cycles and 0.7 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Frames
     - Checks
   * - One lane, idle rows
     - ``clipping`` 0 and 1
     - ``SATURATED`` set by one clipped row in one lane, and clear when only idle rows clip
   * - Back-to-back steps
     - ``clipping`` 2 and 3
     - With only bit 10 enabled, ``irq`` rises after the last state word of frame 2 and by that of frame 3
   * - Cycle of the set
     - ``clipping`` 4, run 26 more times on a stopped stream
     - ``irq`` rises in the same cycle with ``END0`` or ``SATURATED`` enabled, on both phases of ``axi_clk``. Writing every bit but bit 10 leaves it set, writing bit 10 clears it and ``irq``. Then writes of 0x401 and reads of ``IRQ_STATUS``, each one cycle later than the one before, over 11 offsets around the set. ``END0`` and ``SATURATED`` must agree in every result, and the accesses must land on both sides of the set
   * - Row set edges
     - ``clipedges`` 0 to 4
     - A row that ends and a row that starts, each clipping only in group 0
   * - Restarts
     - ``clipedges`` 5 and 6
     - Each step begins on the second image, and a marker misplaced after 168 of 224 words restarts it on the first. ``FRAMING`` is set, and ``SATURATED`` only where the restarted step clips
   * - Core reset
     - frame 0 of ``clipedges`` on the second image, then a fresh ``clipedges`` frame 0
     - A core reset 90 words into the step, with ``STALL_LEVEL`` at 480 so that the engine is a few words behind. A read of ``IRQ_STATUS`` waits through the reset and must return 0, as must four more reads. The clean step that follows must leave the bit clear

Unit bench of the register file
-------------------------------

``tb_saturated_status.sv`` drives the patched register file alone: its request side and its ``saturated_set`` input, so that a write of 1 to bit 10 can land in the very cycle of a set, which the top-level bench cannot place (Limits, below). It checks, against the Interface (Saturation status, Collisions), that the bit reads 0 after a reset, that a set alone sets it, that ``IRQ_ENABLE`` bit 10 passes it to the interrupt and the other bits do not, that a write of 1 to bits 0 to 9 leaves it and a write of 1 to bit 10 clears it, that a set and a write of 1 in the same cycle leave it set, both from clear and from set, and that a reset clears it: 13 checks in 62 cycles.

``bash eco/saturation/unit.sh`` (``make eco-unit``, part of ``make ci``) builds it with Verilator on the patched RTL in build/eco/src and runs it three times: as it is, where it must pass; with ``+corrupt=1``, which expects the colliding write to win and must fail; and on a copy of the register file in which a write of 1 wins over a set, which must fail too. The three runs take about 16 s with the builds.

Run times
---------

The times are for Verilator on the patched RTL at C = 4, one run at a time, with the machine partly loaded.

.. list-table::
   :header-rows: 1

   * - Run
     - Time
   * - ``workload``
     - 4.1 s
   * - ``small``
     - 6.2 s
   * - ``large``
     - 17.1 s
   * - ``core_reset``
     - 4.1 s
   * - ``saturation``
     - 0.7 s
   * - the other seven runs
     - 1.7 s
   * - all twelve
     - 33.9 s

On release 1.1's RTL the patched bench fails ``small`` (``rounding``), ``idle`` (``corners``), ``framing`` (``gatechange``), ``registers`` (``IRQ_ENABLE`` reads 0x3FF) and ``saturation``, and passes the other seven runs.

Limits
------

On the patched RTL the step end follows the phase of ``axi_clk``. A step whose stream starts one cycle later ends zero or two cycles later, so its ``END`` bits always change on the same phase, and so does every register access. A raced access therefore reaches the set only on every other cycle. A skew of one cycle between ``END`` and ``SATURATED`` in one of the two directions is then hidden from the accesses, and whether ``irq`` shows it depends on the phase at which ``irq`` samples the status. A write landing in the very cycle of the set may not occur at all, so the unit bench above covers that collision at the register file.

The core reset is given at one point of the step. Because every sum of the second image clips, a clipped value is in the lanes at any point of its passes.

The ports do not show whether the first pass of frame 3 in ``clipping`` finishes before frame 2 ends. The last state word of frame 3 comes 134 cycles after that of frame 2, against 184 cycles from the stream start for a step alone, so the two steps overlap.

The new cases are written for any C, but they have been run only at C = 4.
