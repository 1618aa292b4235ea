LINZ-PPMRX plan
===============

LINZ-PPMRX is the adaptive-order PPM downlink receiver of the lunar optical terminal's modem ASIC.
Every 150 MHz cycle it takes 16 photon-count bins of 417 ps from the front end.
It searches the PPM order and slot width, locks slot phase and codeword boundary, tracks timing drift and sends Poisson slot metrics to the decoder.
The terminal's 128-bit frame bus passes through it.
It is one flat level, ``ppmrx``, in IHP SG13G2, with 12 hypothesis lanes and 16 SRAMs (the requirements plan 16 lanes and 20 SRAMs; Sizes gives the count).
This plan is the specification; ports and registers are in ``doc/interface.rst``.
It describes release 2.0, a new base layout with the outline, ports and pins of release 1.2. Its RTL holds the lock-loss counter (``LOCK_LOSSES``) that 1.2 added as a functional ECO, a ``REVISION`` register, and islands of spare cells for later changes in metal alone. Release 2.1 adds a sticky lock-lost bit and metal revision 1 to 2.0's layout by a change of wires and vias alone (Sticky lock-lost bit, Releases). Release 3.0 is a new base layout with 2.1's function in its RTL and three repairs of the register port, ``RES`` and the miss limit (RTL freeze).

Terms
-----

- Order code ``c`` (0 to 3) gives the PPM order M = 16·2^c. Width code ``w`` (0 to 3) gives the slot width W = 4·2^w bins. The hypothesis index is 4c + w.
- A symbol has N = 5M/4 slots: M data slots (0 to M − 1) followed by a guard of M/4 slots.
- The symbol period is N·W bins, 80 to 5,120 bins, always 5·2^k with k from 4 to 10, so every period divides 5,120 bins (320 cycles).
- Input cycle ``i`` numbers the cycles at the ``fe_*`` ports. Bin b of input cycle i is absolute bin 16i + b. A cycle with ``fe_valid`` low carries 16 zero bins.
- The frame counter ``fc`` is i modulo 320. i = 0 is the first cycle with ``fe_valid`` high after ``rst_n`` is released, so every result that depends on the frame is set by the ports alone. Before that cycle the lanes and the tracking path are idle. The lanes start with input cycle 0. When ``RX_EN`` is set before input cycle 0, the tracking path counts bins from input cycle 5 and decides the symbols whose last data slot is in input cycle 7 or later (Mode controller).
- Every unit states positions in this global frame, so a phase from one unit is valid in any other and across dwells.

Bin input and broadcast
-----------------------

The bins and ``fe_valid`` are registered at the south pins (stage 1), with ``fc``.
The tracking path takes stage 1 directly.
Two more register stages carry the bins, ``fc`` and a frame-started flag north to the lanes, so a lane sees input cycle i three edges after the pins.
``FE_GAPS`` counts input cycles with ``fe_valid`` low once the frame counter has started.

Hypothesis lanes
----------------

There are ``N_LANES`` lanes, 12 in this design (the RTL accepts 8, 12 or 16; see Sizes).
With ``MANUAL_HYP`` clear, each lane keeps one order over a search and steps its width, so P stays the same across its dwells. With L = ``N_LANES``/4 lanes an order, lane l takes order l/L and width code (l mod L) + L·d in dwell d of the search. A lane whose width code would be 4 or more sits that dwell out, clock-gated with its state kept. At 16 lanes a search is one dwell, and at 8 or 12 lanes it is two.
With ``MANUAL_HYP`` set, lane l takes ``LANE_HYP[l]`` and a search takes one dwell.

Fold
~~~~

A lane of hypothesis (M, W) gives input bin (i, b) the position p = floor(((16i + b) mod NW) / W), so position 0 starts wherever 16i + b is a multiple of NW.
A slot sum is the sum of the W bins of one position in one symbol period, at most 224.
The histogram has N positions of 8 bits, four to a 32-bit word: position p is byte (p mod 4) of word p/4, and P = N/4 words (5, 10, 20, 40).
A word spans W/4 cycles, so the read-modify-write rate is one word every W/4 cycles.

Each lane has its own two-port 256x32 SRAM. Words 0 to 127 hold dwell half 0 and 128 to 255 half 1; the filling half and the half under evaluation swap at each dwell start. Port A reads and port B writes.

The fold of a dwell:

- A dwell starts with input cycle i where i mod 64 = 0, so it starts on a word boundary for every W. Its length D is ``DWELL`` (a multiple of 64, at least 512).
- It folds whole symbol periods only. With T = NW/16 cycles per period, it folds K = floor(D/T) periods from the dwell's first word, so every position gets exactly K visits.
- The first visit to each word in a dwell (period 0) writes the slot sums without reading. Later visits read the word on port A and write back the saturating sums (at most 255) on port B, three cycles later (the read-to-write distance d = 3).
- Saturation: if any position of the lane is written as 255 during period n, the lane writes nothing from period n + 1 on. The periods folded are then K = n + 1.
- A revisit at order 16 and W = 4 comes five cycles after the read, so d = 3 leaves two cycles of margin.

Evaluation
~~~~~~~~~~

At each dwell start the half just filled is evaluated. Let F be the first word that the old dwell folded. The evaluator reads word (F + j) mod P in cycle j of the new dwell, j = 0 to P − 1. Port A is free then, because period 0 of the new dwell writes without reading. Each read trails the last write of its word: the last old write lands in cycle d − 1 = 2 and is to word F − 1, which is read last.
The lane asserts that ports A and B never address one word in the same cycle.

From the positions h[0..N−1] of the evaluated half:

- total energy S = sum of h
- guard energy G(g) = sum of h[(g + t) mod N] for t = 0 to M/4 − 1, for every guard start g
- the least G(g) wins; of equal values the smallest g wins
- the lane reports guard energy G_min (13 bits), data energy E = S − G_min (16 bits), phase φ = (g + M/4) mod N, which is the first data position, periods folded K (16 bits) and the header score

The evaluator holds single positions (the M/4 of the sliding window and M/4 − 1 kept for the wrap), so every phase is scored, not only those on word boundaries.

Header match
~~~~~~~~~~~~

A lane that has evaluated its current hypothesis before keeps that phase φ. In the next dwell it frames symbols at φ: a symbol's data positions are φ to φ + M − 1 (mod N). For each symbol it takes the peak: the data position (0 to M − 1 relative to φ) with the largest slot sum, the lowest on a tie. It compares the last 16 peaks with symbols 0 to 15 of ``HDR`` for its order and counts the equal ones. The header score is the highest count in the dwell, 0 to 16. The peak history is cleared at each dwell start, and the score is 0 when the lane has no earlier phase or fewer than 16 peaks were taken. A new hypothesis clears the phase.

Search controller
~~~~~~~~~~~~~~~~~

A ``SEARCH`` write starts a search: its first dwell begins with the first input cycle i with i mod 64 = 0 that the pins take at the edge before the write's access edge or later. Lanes that were dwelling continuously abandon their current dwell. After each dwell the lanes' results are gathered over a pipelined result bus into a working copy (16 entries of 58 bits and a valid bit), and after the last dwell they are ranked:

- Result a beats result b if E_a·G_b > E_b·G_a; on equality the lower index wins. A result with E = 0 never wins; if every E is 0, ``STATUS[9]`` is set and ``BEST`` is 0.
- The candidates are the hypotheses whose M·W equals the best's, because those share period and guard in bins and fold alike. They are ordered by header score, highest first, then by index. There are at most four.
- ``BEST_OFFSET`` is φ·W of the best, the bin offset at which its symbols start in the global frame. It applies to every candidate.

Then ``STATUS[1]`` is set, and ``RES``, ``BEST`` and ``BEST_OFFSET`` take the new values at the same edge: ``RES`` is read from a copy of the working entries taken at that edge (944 flops behind one clock gate, about 0.06 mm2), so it holds the last completed search's results while the next search runs. With ``ACQ_EN`` set the lanes go on dwelling; otherwise they stop, clock-gated, after the search.

Acquisition operating point
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The requirements name acquisition in daylight at order 16 with 4-bin slots as the peak load, on a link in the CCSDS high-photon-efficiency format (CCSDS 142.0-B-1, Optical Communications Coding and Synchronization). They give no photon counts, so we derive the point at which a search must succeed. Ks is the mean count of detected photons in the pulsed slot and Kb the mean in every slot, both Poisson. The model's generator takes them per bin, as Ks/W and Kb/W.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Reason
   * - hypothesis
     - 0 (order 16, W = 4)
     - the acquisition case of the requirements, a symbol of 20 slots (80 bins, 5 cycles)
   * - Kb
     - 0.8 a slot (0.2 a bin)
     - the background of the workload run
   * - Ks
     - 7 a slot (1.75 a bin)
     - the lowest whole count at which the first marker is matched with probability 0.99 or more
   * - ``DWELL``
     - 8,192 cycles, the reset value
     - the dwell of a full search in the requirements, two dwells at 12 lanes
   * - ``CW_LEN``, ``CORR``
     - reset values (3,812 symbols, 28 of 32)
     - a codeword of 15,120 code bits is 3,780 symbols and the 32-symbol marker

The requirements give no background either. We keep the 0.2 photons a bin of the workload run, five times the level at which a position of 4 bins clips within a dwell (1,638 visits reach 255 at about 0.04 a bin). At this background the lane of hypothesis 0 stops after 149 to 170 of its 1,638 periods in the three cases below.

The signal is set by the tracking path rather than by the code. The correlator decides each symbol by its peak slot and locks on 28 of the 32 marker symbols. At Kb = 0.8 and Ks = 7 a symbol is decided right with probability 0.969, so a whole marker is matched with probability 0.997. The capacity of 16-PPM with soft slot counts is then 3.87 bits a symbol, well above the 2.67 bits that a code of rate 2/3 needs. A code of rate 1/3 would reach capacity at about Ks = 1.7, where a marker is almost never matched, so the marker lock and not the decoder sets the weakest link. ``python3 model/acquisition_rate.py --link`` prints these figures.

A search succeeds when ``BEST[3:0]`` is the true hypothesis and ``BEST_OFFSET`` equals the true symbol offset exactly. The streams put the symbols on the slot grid, and an offset one slot off does not lock. ``python3 model/acquisition_rate.py`` runs the model's search at 12 lanes over seeds 1000 to 1199, each with its own symbol offset and codeword position, and takes 8 s with two processes. The requirements set no success rate, so the required rate is the one measured here:

.. list-table::
   :header-rows: 1

   * - Point
     - Ks, Kb a slot
     - ``DWELL``
     - Successes
     - Rate
     - 95% interval (Wilson)
   * - operating point
     - 7, 0.8
     - 8,192
     - 198 of 200
     - 0.990
     - 0.964 to 0.997
   * - saturation case's point (``--point saturation``)
     - 12, 6
     - 2,048
     - 85 of 200
     - 0.425
     - 0.359 to 0.494

Both failing seeds at the operating point, 1064 and 1171, give hypothesis 0 one slot late (``BEST_OFFSET`` 56 for 52 and 64 for 60). The counts are the same at 16 lanes, because hypothesis 0 is folded in the first dwell at both. Of the 115 misses at the saturation point, 49 give hypothesis 0 at a wrong offset (34 of them one slot off) and 66 another period group, mostly that of 128 bins (45) or 256 bins (19). The testbench's saturation case holds one offset and 64-symbol codewords and gives 4 of 20 over its own seeds (testbench notes, Weaknesses). Seeds 1000, 1001 and 1064 are written as the cases ``acq_point_1000``, ``acq_point_1001`` and ``acq_point_1064``, so that the RTL is judged on the failing draw as well.

Time to lock in auto mode was measured with ``python3 model/lock_time.py`` over the same seeds and streams of their own. A first search gives the lanes their phases and a second one, with ``AUTO_MODE`` set, ranks the candidates, as in ``+test=period_group``. ``RX_EN`` rises just before the first trial, ``LOOP_EN`` is clear because the streams have no drift, and times run from the first ``SEARCH`` write. We compare the model's ranking with one in which every hypothesis scores its header at the phase of its last evaluation. At the operating point ``BEST`` holds one candidate, because no other hypothesis has M·W = 64, so the unscored headers cost nothing. All 200 draws lock on the first trial, in 42,866 cycles on average (0.286 ms), 43,647 median and 58,811 worst (0.392 ms), with either ranking (about 100 s). The loss shows at order 32 with W = 4 and the same counts a slot (``--case order32``, about 5 minutes), where hypothesis 4 never keeps a phase at 12 lanes and is ranked after hypothesis 1:

.. list-table::
   :header-rows: 1

   * - Ranking, order 32 and W = 4
     - Draws that lock
     - ``LOCK_WAIT`` periods lost (mean, median, worst)
     - Time to lock (mean, median, worst)
   * - model, 12 lanes
     - 144 of 200
     - 1.00, 1, 1
     - 5.568, 5.572, 5.762 ms
   * - every header scored
     - 144 of 200
     - 0.78, 1, 1
     - 4.392, 5.518, 5.762 ms

The unscored header thus costs 1.18 ms on average, and one ``LOCK_WAIT`` (5.24 ms) in the 22% of the locking draws where the scored ranking puts hypothesis 4 first. In the others the header of hypothesis 1 is at least as high, and hypothesis 1 comes first on a tie because of its lower index. Each of the 56 draws that do not lock has a wrong offset or period from the search. The model run shortens ``LOCK_WAIT`` to two codewords plus the reset wait modulo one codeword, so each trial starts at the codeword position that the reset wait gives, and the time is counted with the reset wait. A wrong candidate is therefore run for the shortened wait only, and none of them locked. With ``LOOP_EN`` set at the reset ``LOOP`` value the loop moves the boundary on noise alone, and 72 of the 200 draws at the operating point are not locked within that wait (``--loop``), so the times above hold with the loop open.

Tracking path
-------------

Slot former
~~~~~~~~~~~

The slot former holds ``sym_bin``, the symbol-relative index of bin 0 of the input cycle in stage 1. Bin b of that cycle has index (sym_bin + b) mod NW, and slot floor(index / W). A mode with offset x applied for input cycle i sets sym_bin = (16i − x) mod NW, so ``MODE`` offsets are in the global frame. Each cycle, sym_bin advances by 16, by 15 when the timing loop moves the boundary one bin later, or by 17 when it moves it one bin earlier.

A slot completes in the cycle of its last index, or, when a move skipped that index, in the next cycle, before the slots of that cycle. One cycle can therefore complete up to five slots at W = 4. Each completed slot carries its count k, its early-late error (sum of bins with index mod W ≥ W/2 minus the sum of the others), its slot number in the symbol, and a tag of mode and codeword start. After a restart, the first slot counts only the bins from the restart on.

Timing loop
~~~~~~~~~~~

The loop forms late-minus-early on every completed slot whose count is at least the ``LOOP`` threshold, with no symbol decision, so a slot's error is complete with its last bin. Each cycle, with E the sum of the errors of that cycle's slots:

- dec = +1 if acc ≥ 2^T_SHIFT, −1 if acc ≤ −2^T_SHIFT, else 0 (from the registered acc)
- acc ← sat24(acc − dec·2^T_SHIFT + E·2^KP_SHIFT + (integ >>> KI_SHIFT))
- integ ← sat24(integ + E)
- dec = +1 moves the boundary one bin later (sym_bin + 15), −1 one bin earlier (sym_bin + 17)

Budget, counted in clock edges from the bins that complete an error: input register (edge 1), early-late sums (2), filter and phase accumulation (3), boundary decision (4), slot former on the new boundary (5). The bins of input cycle i therefore move the boundary for input cycle i + 4. ``LOOP_EN`` clear holds acc and integ at 0. A restart clears them; a switch at a codeword boundary keeps them, because they are kept in bins. A write that clears ``LOOP_EN`` still lets through the move from the bins of input cycle a − 3, a being the input cycle that the pins take at its access edge, and no later one.

The boundary can move in every cycle. The decision is taken from the registered acc in every cycle, and a move takes only 2^T_SHIFT from it, so acc stays at or above 2^T_SHIFT for as long as the proportional and integral terms add at least that much a cycle, or for about acc / 2^T_SHIFT cycles after they stop. The five-edge budget delays the loop's view of a move but does not space the moves. In the bench's ``loop_limits`` case (run ``+test=drift``) the RTL moves the boundary in 540 consecutive cycles. Every unit behind the slot former must therefore take a move in every cycle.

Fine correlator
~~~~~~~~~~~~~~~

The correlator decides each symbol as the peak of its M data slots (lowest slot on a tie) once slot M − 1 completes. The sync marker is 32 symbols long. Template SRAM 0 holds orders 16 and 32, SRAM 1 orders 64 and 128; the word at symbol value v of the order is a 32-bit mask whose bit j is set when marker symbol j equals v. The correlator reads one word a symbol and keeps 32 match counters: after a symbol with mask m, c[j] ← c[j−1] + m[j] (c[−1] = 0). c[31] is the match count of a marker ending with that symbol.

- Unlocked: c[31] ≥ the ``CORR`` threshold locks. The marker's first symbol is symbol 0 of a codeword, and the next codeword starts ``CW_LEN`` symbols after it.
- Locked: at symbol 31 of every codeword c[31] is checked; a miss counts, a match clears the count, and a miss that makes the count reach or pass the miss limit unlocks, also when ``CORR`` has lowered the limit during the run. The correlator registers lock low five edges after the last data slot of symbol 31 left the slot former, and in the cycle before it tells the metric unit that lock is being lost.
- The correlator predicts the codeword boundary ahead of the pipeline and gives the slot former the symbol count, so the slot former tags the first slot of each codeword.

The template SRAMs keep their words across ``rst_n``, so no value that ``rst_n`` changes between ``clk`` edges may be at their inputs at a clock edge. ``u_sram_rst_sync``, two flops of ``clk`` that take both the assertion and the release of ``rst_n`` on ``clk`` edges, resets two levels of flops, 168 in all. The first drives the SRAMs' enable, write enable, address and data: the template state machine and its held request, the two ``RX_EN`` delay flops, and the lookup's valid, value and order. The second is every flop that the first samples: the register file's template request flops and the decision's pair and peak stages. A value that ``rst_n`` changes between edges E0 and E1 can be taken by the second level at E1 and by the first at E2, and the common reset clears both just after E2, before the SRAMs' next edge. A request that the first level takes at E1 or earlier was formed before the reset began, so a reset that cuts a template write lets the write finish with its own address and data, and the register port performs the access again after the release. The state machine can run for two edges into the reset, and its done pulse, which ``rst_n`` clears at once, is lost and not needed.

``RX_EN`` is cleared between edges and reaches the first level directly, through the state machine and the first delay flop. The state machine reads it only with a request, and the register file raises a request only while ``RX_EN`` is clear, which no write can change before the access ends. ``RX_EN`` and the first delay flop also open the clock gate, but an SRAM is enabled only while a delay flop or the state machine holds the gate open, and a lookup only once the second delay flop is set. An assertion in the correlator checks the first of these in every cycle in which neither ``rst_n`` nor the template reset is asserted, in every simulation that runs assertions (the unit benches, and the team's simulator). The lookup's enable does not take ``RX_EN`` itself, so one lookup follows the fall of ``RX_EN``, and its word is dropped. The lane SRAMs and the elastic buffer's SRAMs need no such care, because no word written before a reset is read after it: a lane evaluates only a half filled since its first dwell start, and the buffer's pointers restart empty.

From release 1.2 the correlator also marks each lock loss for the register file. A pulse flop on the free-running ``clk``, outside the correlator's clock gate, is loaded from the signal that warns the metric unit, so it is high for the first cycle with lock low. That signal is held off while the correlator clears, so lock that ends with ``RX_EN`` cleared, a restart or a reset gives no pulse, and a switch at a codeword boundary gives none because lock holds.

Slot metric unit
~~~~~~~~~~~~~~~~

From the first codeword that starts after lock, every data slot of every symbol is sent while lock holds, and guard slots are never sent.

The slots pass a queue of twelve that takes up to five a cycle and gives four, and it empties during guard slots. Its size follows from a move in every cycle at order 128 and W = 4. Each cycle then covers 17 indices, so the 512 data indices of a symbol bring 128 slots in about 30 cycles while only four a cycle leave. The tracking unit run ``metric_every_cycle`` reaches a peak of 11 slots after the pop, against 7 for a move every second cycle (unit run ``metric``). The former queue of eight overflowed in the first of these runs.

For each group of four data slots of one symbol the unit forms, with a and b from ``COEF`` of the slot's mode tag,

  LLR(k) = k·a − b (4 fraction bits), metric = clamp(floor(LLR / 4), −512, 511)

and packs four metrics into one 40-bit beat, earliest slot in bits 9:0, with ``dec_first`` on the codeword's first beat and ``dec_order`` from the tag. The metric is in units of 1/4 nat.

A check that loses lock ends the codeword after its symbol 31, as the LINZ-PPMRX interface gives under Requests that meet. The check's result comes when the first groups of symbol 32 may already be in the unit, because at order 16 and W = 4 the guard of symbol 31 and the first group of symbol 32 span only 32 indices. That group completes in the cycle after the last data slot of symbol 31 when a move one bin earlier falls at the end of symbol 31. In the cycle that the correlator signals the loss, the unit therefore drops the queue and every group in its stages from the first one that starts a symbol. An output register after the metric stage holds each beat one more cycle, so that the drop also reaches that earliest group. From the next cycle the unit takes no slot while lock is low.

Mode controller
~~~~~~~~~~~~~~~

While unlocked, a mode request restarts the tracking path: slot former, correlator and metric unit restart and the loop is cleared, and nothing is sent until lock. ``RX_EN`` rising applies ``MODE`` as an unlocked request. The request passes the offset conversion first, so the new framing counts bins from input cycle a + 5, a being the input cycle that the pins take at the access edge of the ``MODE`` or ``CTRL`` write. The correlator, cleared by the restart, then ignores its decisions for five cycles, so it decides the symbols whose last data slot is in input cycle a + 7 or later. While locked, the request waits for the next codeword boundary; the new codeword starts in the new mode at that bin, the tag travels with its slots so each unit switches when the tag reaches it, and lock and loop state are kept. A switch still pending when lock is lost is applied as an unlocked request in the cycle after lock falls, as a write with its access edge at the fall would be. Auto mode tries the search candidates as stated in the interface.

Elastic buffer and decoder link
-------------------------------

Two two-port SRAMs side by side give 256 entries of 64 bits: the beat's 40 data bits, ``dec_first`` and ``dec_order``. An output register with a two-entry skid buffer behind the registered SRAM read port keeps the link at one beat a cycle, and ``dec_ready`` only selects the output register's load. A beat that finds the buffer full is dropped and counted.

Register port
-------------

The ``reg_clk`` side registers the request and passes it to ``clk`` as a level through a two-flop synchronizer. Address, write enable and write data are held in registers without reset, loaded only when a new request starts while the returned acknowledge is low (qualified crossing). The register file is in the ``clk`` domain. The acknowledge returns the same way, and read data is held while ``reg_ack`` is high.

The register file holds ``LOCK_LOSSES``, from release 1.2, a 16-bit counter on ``clk`` that saturates at 0xFFFF and is reset by the synchronized ``rst_n`` only. It counts the correlator's pulse at the edge after the pulse rises, so a loss reaches a read one cycle after ``STATUS[2]`` falls. A write loads the counter with the pulse rather than with 0, so a loss in the cycle of the write is counted after the clear. The count is read through a fourth registered part of the read multiplexer (16 flops), ORed with the other three in the answering cycle, so that the register part's paths stay as they were. The LINZ-PPMRX interface gives the outcome at the ports under Lock losses and Requests that meet.

From release 3.0 the ``clk`` side of the port is reset by ``reg_rst_n`` alone, taken into ``clk`` through two flops for assertion and release (``u_port_clk_rst_sync``), so that its access strobe never changes between ``clk`` edges. ``rst_n`` clears the register file at any moment and leaves the port's handshake as it was. The port learns of it through ``regs_up``, a flop on the register file's reset, and a two-flop synchronizer (``regs_ready``). It starts no access while ``regs_ready`` is low, and it raises ``core_ack`` only three cycles after an access completes, once ``regs_ready`` shows that ``regs_up`` was still high one edge after the completing edge. That edge of slack covers the spread of the reset tree, which reaches its 27,631 reset pins within 1.10 ns of each other at the slow corner (the layout of run R26, from the earliest early to the latest late arrival on the flow's extraction, with scan held off), well inside one ``clk`` period. Every access not yet acknowledged when ``regs_ready`` falls is started again after the release, whatever state the reset left it in, so a flop of the sequencer that takes ``access_done`` as it falls cannot stop the port. The read word ``core_rdata`` has no reset. It loads as an access completes, before ``core_ack`` rises, and holds while ``core_ack`` is high, which is the qualified crossing into ``reg_clk``. The outcomes at the ports are in the LINZ-PPMRX interface, Requests that meet.

``REVISION`` (release 2.0) is a constant of the register part. Its base field is set in the RTL, and its eight metal bits come from ``ppm_metal_tie`` wrappers in the top (Metal revision). Each bit reaches one gate of the register part's multiplexer, so the read path of the register part is that of a plain constant.

Frame bus
---------

``fb_in_*`` is registered at the west edge, at the die centre and at the east edge, so the latency is exactly three cycles. Each data stage loads only when its valid input is high, behind its own clock gate. The valid bits are reset by ``fb_rst_n`` only.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Notes
   * - ``clk``
     - ``clk``
     - 6.666 ns
     - main clock, south edge
   * - ``reg_clk``
     - ``reg_clk``
     - 50 ns
     - asynchronous to ``clk``, west edge
   * - both, in shift
     - same ports
     - 40 ns
     - scan shift, 25 MHz

Sign-off modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift`` (both 1).
Clock gates (``ppm_clock_gate``, around sg13g2_slgcp_1) stop idle lanes, the correlator, the metric unit and the frame-bus data registers; ``test_mode`` holds them open.
Synchronizers (``ppm_sync``) and reset synchronizers (``ppm_reset_sync``) are wrappers; ``test_mode`` bypasses the reset synchronizers.
In shift mode the bypass multiplexer puts each reset pin straight onto its reset pins, under the same one-period bound as the synchronized path, so both are timed from placement on.
The synchronizer of ``rst_n`` sits in the centre, at the root of its tree of about 27,000 loads. Those of ``fb_rst_n`` and ``reg_rst_n`` sit by their pins on the west edge, so that the frame bus's bypass runs once across the die, 3.2 mm to the east stage, and never back.
Full scan has 16 chains: chain 15 holds the ``reg_clk`` flops and chains 0 to 14 the ``clk`` flops, stitched by location after the first global placement. No chain ends on a synchronizer's first stage.
The chains of release 2.0 are stitched anew and take the counter's 33 flops and the 148 spare flops with the rest, by location (the integration notes, Scan, list every chain).

Sizes
-----

The first synthesis of the full design at 16 lanes gave 138,148 cells and 4.43 mm2 with macros, and its placement 160,418 cells in a core of 7.9 mm2 at 66% utilization. That breaks both halves of the sizing rule: placed cells must stay within 15% of 115,000 (132,000) and the outline under 7 mm2. A lane places at about 7,100 cells and 0.161 mm2 of cells, against the 4,500 that the first estimate gave, because its evaluator and header match hold about 1,600 flops and the kit has no flop with an enable.
We therefore set ``N_LANES`` to 12, the largest count that fits. Synthesis then gives 109,226 cells and 3.50 mm2 with macros, 16 SRAMs in all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Placed, 16-lane trial
   * - Hypothesis lanes
     - 72,000 (16)
     - 6,900 a lane
   * - Fine correlator
     - 14,000
     - 2,650
   * - Slot metric unit
     - 6,000
     - 3,480
   * - Slot former and timing loop
     - 4,000
     - 5,970
   * - Search and mode controllers
     - 3,000
     - 5,500
   * - Elastic buffer and decoder link
     - 2,500
     - 1,500
   * - Register port and register file
     - 5,000
     - 5,980
   * - Frame bus and bin broadcast
     - 2,500
     - 750

The per-unit figures are the placed counts of the 16-lane trial, which include scan flops and repair buffers inside each unit. With 12 lanes the macros are 14 two-port SRAMs of 0.0963 mm2 and 2 single-port SRAMs of 0.0495 mm2, 1.45 mm2 in all.
A full search now takes two dwells of 8,192 cycles, as the requirements accept below 16 lanes, so ``FIGURE search_cycles`` reads about 16,800 cycles.

Floorplan sizing, 12 lanes: synthesis gives 2.51 mm2 of cells, which with 1.45 mm2 of macros at 62% is a core of 6.38 mm2. The lane array's minimum width is 3,211 um (four 702.83 um SRAMs, two 10 um gaps, a 300 um central channel and two 40 um edge channels), a little more than 1.6:1 would give, so the core is 3,211.7 x 1,988.3 um (1.62:1) and the die 3,231.8 x 2,011.0 um (6.50 mm2). The lanes form a 4 x 3 array.

The central channel was 200 um until placement P16. It carries most of the traffic between the north and south bands, which must pass the SRAM strips on Metal2 and Metal4, and it holds each lane row's copy of the header table (about 0.05 mm2 a row). Each row of four lanes keeps its own copy of ``HDR``, all written in the same cycle, and the result bus is an OR chain through the rows, so that about 500 nets cross the busiest strip instead of 1,700. Each 28-bit word of a copy is loaded through its own clock gate, because the kit has no flop with an enable and a hold multiplexer on every one of the 448 flops costs more than the 16 gates. The register file keeps no copy of its own. An ``HDR`` read takes the addressed word from row 0's copy, and the register file registers it with its other table reads.

With the header table copies and the result stages, 12 lanes placed at 133,610 cells (P16), 1.0% over the sizing rule's bound of 132,250 (15% over 115,000). Gating the table words and dropping the register file's copy take synthesis from 115,365 to 110,711 cells (448 flops fewer, 3.61 to 3.56 mm2 with macros) and placement from 134,291 to 129,507 cells, 2.1% under the bound. Both pairs of figures come from the RTL of 921236a without and with the change, placed by the same flow.

We keep 12 lanes rather than 8, although both take two dwells a search. At 8 lanes every lane changes hypothesis between the two dwells, so no hypothesis keeps its phase and no header is scored. At 12 lanes the eight lanes of width codes 1 and 2 sit the second dwell out and keep theirs, so half of the hypotheses are scored. Twelve lanes are also the size that the requirements' estimate of about 115,000 cells describes, and the outline and the cell ceiling of the sign-off limits (230,000) hold.

Clock tree
----------

Skew is the spread of the clock arrival over the registers of one clock at one corner, from the earliest to the latest, with the registers behind clock gates and without the SRAMs. Insertion delay is the mean of those arrivals from the clock port. Utilization is the area of cells and macros after the scan swap over the core, at the floorplan. The limits are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
   * - utilization at the floorplan
     - 62%, within 3 points
   * - skew, any clock and corner
     - 0.2 ns (3% of the main period)
   * - insertion delay of ``clk``
     - 2.5 ns slow, 1.3 ns fast
   * - lane SRAM clock pins against the lane registers' mean arrival, slow corner
     - 0.3 to 0.7 ns ahead (review finding R11)
   * - any SRAM clock pin
     - no later than 0.05 ns after the lane registers' mean arrival

``make check-clocks`` holds to these both the tree stage's reports, on placement estimates, and the same tables taken from the final layout's extraction. The floorplan check holds the utilization.

The tree is built and balanced at its own stage on wires estimated from the placement. The SRAM rows block Metal1 to Metal4, so a net of the tree whose loads lie in different bands crosses a row in the centre channel or in a 10 um column gap, and the gaps also carry the signals between bands. Routed among the signals, such a net can be pushed round through the centre channel at several times its span, and every lane behind it then arrives late (``runs/c1_c2_clock_trunks.rst``). The routing stage therefore bounds the length of every clock net whose span, the width plus the height of the box round its pins, is more than 150 um to 1.25 times that span plus 40 um, and the router takes those nets first (``flow/groute.tcl``). A net that cannot meet its bound is still routed first and kept as short as the router can.

Even with the bounds, the routed tree differs from the estimate branch by branch. The western trunks come out faster than estimated and the gated trees of the ``RES`` entries, whose 58 flops each spread over half a millimetre, slower, by up to 0.17 ns either way, so the spread on the extracted wires was 0.389 ns against 0.144 ns at the tree stage (run R23). Three rounds of sizing on the routed tree's own extraction therefore follow the detailed route (``flow/clock_eco.tcl``, stages ``7_clock``, ``7_clock2`` and ``7_clock3``), each of up to 150 changes. A buffer or inverter of the tree is made one size stronger when all its registers are at least 0.05 ns later than the earliest and some are within 0.02 ns of the latest, and one size weaker in the mirror case. A change is kept when the spread shrinks, or holds while the driver's own end moves, every load keeps its slew under 0.2 ns at the slow corner (about 0.125 ns typical, where the sign-off allows 0.15 ns on clock pins) or no worse than before, and the SRAMs keep their lead. Sized cells are legalized, and their nets are routed again with the same bounds. Each round takes up what the previous round's new routes moved. The routed repair that follows bounds every net that it routes again in the same way, because one such net once went 3.5 mm round an SRAM row (``runs/t1_t4_template_clock.rst``). Every extraction after the detailed route takes the technology LEF's via resistance, as the sign-off does (``flow/parasitics.tcl``). Read so, on the layout of run R27 the routed tree spreads 0.534 ns, the three rounds bring it to 0.184 ns, and the routed repair moves it to 0.185 ns at the slow corner and 0.158 ns at the fast one, within this section's 0.2 ns; the lane SRAMs lead by 0.475 to 0.691 ns. That margin rests on choices among candidates of equal spread: the layout of run R26, whose second round sized one other leaf buffer, read 0.207 ns.

Spare cells
-----------

Release 1.1 had no spare cells, so the ECO of 1.2 needed new base layers. Release 2.0 holds 15 islands of spare cells, so that a later change of about 1.2's size can be made with wires and vias alone. Each island is a ``ppm_spare_island`` in the top, with these cells:

- reset flops (sg13g2_dfrbpq_1, scan flops after the swap) on a free-running clock and the synchronized reset of that clock's domain;
- inverters, NAND2, NOR2, AND2, OR2, XOR2 and MUX2 gates;
- buffers of strengths 2, 4 and 8, and in the two largest islands delay cells (sg13g2_dlygate4sd3_1) for hold.

The inputs of each spare cell are tied low through a tie cell of its own, one tie cell a spare cell, and every output is left open. A change then cuts one tie net and leaves the others as they are. The flop's scan input and enable are stitched like any other flop's, so its Q drives the next scan input.

The spare flops run on the free clock, while most of the units that they serve sit behind clock gates (lanes, header table words, the correlator, the metric unit and the frame bus's data). A spare flop that must keep its state while its unit is gated therefore takes a MUX2 as a hold multiplexer, and every island of a gated unit holds at least as many multiplexers as flops. The register file runs on the free clock, so its island holds fewer (24 for 36 flops). Moving a spare flop onto a gated clock in metal would add a sink to a leaf that the kit's fanout limit of 8 already fills, which is a change of the tree.

Islands are sized by unit, because a change stays in the units that it touches, and the north and south bands are about 1.9 mm apart across SRAM strips that only Metal5 crosses. A spare cell far from its logic would cost a long wire on the one layer that the strips leave.

- The register file. 1.2's change put 32 of its 33 flops there, with 104 logic cells and 42 data buffers (the run record of R18). 56 of those logic cells are complex (a22oi, or4, a21oi, nor3, o21ai), which take two or three two-input gates each, and the count's 16 bits need 16 XOR2, so the change needs about 195 two-input gates besides its inverters. The island holds 36 flops, 240 two-input gates (16 of them XOR2 and 24 MUX2), 24 inverters, 52 buffers and 4 delay cells: a quarter more gates and buffers than that change, an eighth more flops and as many XOR2.
- The register port, whose ``reg_clk`` flops sit by the west-edge pins, 2.3 mm from the register file: its own island of 8 flops on ``reg_clk`` and its synchronized reset, so that a change there stays in chain 15 and on its own clock.
- The correlator, with the slot former, timing loop and mode controller beside it in the south band: 16 flops, 64 gates (20 of them MUX2), 16 buffers and 2 delay cells, a third of 1.2's change.
- The metric unit, the elastic buffer, the frame bus, each lane row's header table copy, and each pair of lanes in a row (columns 0 and 1, and 2 and 3): 8 flops, 32 gates (10 of them MUX2) and 8 buffers each.

.. list-table::
   :header-rows: 1

   * - Island
     - Count
     - Flops
     - Gates (inv, nand, nor, and, or, xor, mux)
     - Buffers (2, 4, 8), delay cells
     - Place
   * - ``u_spare_regs``
     - 1
     - 36
     - 264 (24, 72, 64, 32, 32, 16, 24)
     - 52 (30, 16, 6), 4
     - south band, east of the east template, by the register file's read registers
   * - ``u_spare_corr``
     - 1
     - 16
     - 64 (8, 12, 12, 4, 4, 4, 20)
     - 16 (8, 4, 4), 2
     - south band, west of the west template
   * - ``u_spare_port``
     - 1
     - 8 on ``reg_clk``
     - 32 (4, 6, 6, 2, 2, 2, 10)
     - 8 (4, 2, 2)
     - inside the west edge, just below the ``reg_*`` pins
   * - ``u_spare_metric``
     - 1
     - 8
     - 32
     - 8
     - south band, midway between the core's west edge and the west template
   * - ``u_spare_row[r].u_west``, ``u_east``
     - 2 a lane row
     - 8
     - 32
     - 8
     - the row's logic band, at the gap between columns 0 and 1, and 2 and 3
   * - ``u_spare_row[r].u_table``
     - 1 a lane row
     - 8
     - 32
     - 8
     - the row's logic band in the centre channel, west of the frame bus's centre stage
   * - ``u_spare_fbus``
     - 1
     - 8
     - 32
     - 8
     - centre channel, east of the frame bus's centre stage, at the side pins' mid-height
   * - ``u_spare_ebuf``
     - 1
     - 8
     - 32
     - 8
     - north band, centre, between the last lane row and the elastic buffer's SRAMs

With 12 lanes the islands hold 156 flops (148 on ``clk``, 8 on ``reg_clk``), 744 gates, 172 buffers, 6 delay cells and 1,078 tie cells, 2,156 cells in all, 27,862 um2 or 0.44% of the core's area in R19. The register file's island is placed where 1.1's placement put that unit's read registers and 1.2's counter (``read_register_q`` at x 2,354 to 2,541 um, y 193 to 284 um; ``lock_losses_q`` at about (2,234, 283) um). Those registers sit in the south band beside the mode controller and the correlator, which read most of the control registers, not in the north band.

The spare stage (``flow/spares.tcl``) follows the power grid. It finds the lane SRAMs, the templates, the elastic buffer's SRAMs, the core, the side pins' span and the ``reg_*`` pins by query. Each island's near edge stands ``spare_island_gap`` (20 um) from the edge of the macro or stage that it stands by, or its centre on the point that the table names. It places the cells row by row, each tie cell beside its cell, and fails if an island overlaps another, a macro or a macro's halo. The cells are marked FIRM, so that global placement, the tree's legalization, repair and filling leave them where they are. The floorplan runs no tie repair. Spare gates, buffers, delay and tie cells and the revision ties are do-not-touch from the floorplan's first step, ahead of its buffer removal, and the spare stage makes their tie nets and the revision bits' nets do-not-touch too, so that every repair passes them over. Synthesis keeps them because each cell is marked ``keep`` in the RTL. The flops are not do-not-touch, since the tree builder must connect their clock pins. They are placed before the clock tree, so the tree gives them leaves of at most eight flops and counts them in the skew, and the scan stitching puts them into the chains of their clocks.

``make spare-report`` lists each island with its cells and place from the final layout and holds it to the table: every cell of the table in its island, fixed where the spare stage put it, each cell's inputs on its own tie cell, each gate output open, and each flop's clock, reset, scan enable and scan input connected. It also holds each revision bit's tie pair in place, with the tie-low output on exactly one gate input. After a metal-only change it reads the ECO's list of the spares that it took and the metal field that it set (``make metal-eco-spare-report``): each used cell must drive a load and have left its tie on its used inputs, every other spare is held as above, and each bit's tie-high or tie-low output, as the field gives, reaches exactly one gate. It lists the spares used and left in each island.

The read multiplexer of the register file must leave room for a spare register part, so that a later register can be read through a fifth registered part ORed in the answering cycle, as 1.2's count was. The slack of the paths into the read parts' registers is given in the run record of 2.0.

Metal revision
--------------

``REVISION[7:0]`` comes from eight ``ppm_metal_tie`` wrappers, ``u_metal_revision[i].u_bit`` for bit i. Each holds a tie-high cell (``u_high``, sg13g2_tiehi, pin ``L_HI``) and a tie-low cell (``u_low``, sg13g2_tielo, pin ``L_LO``), and 2.0 connects the bit's net to ``L_LO``. Both cells are kept in every release and are do-not-touch, and the spare stage places each pair side by side in the register file's island.

To flip bit i to 1 in a later metal-only release, the ECO moves the net of ``u_metal_revision[i].u_bit.u_low/L_LO`` (it has one other pin, an input of the register part's multiplexer) and swaps the tie outputs:

- disconnect ``u_low/L_LO`` from the net and connect ``u_high/L_HI`` to it, and put ``u_low/L_LO`` on the net of one pin that ``u_high/L_HI`` leaves, so that neither cell is left without a connection;
- destroy the net's wires and vias and route it again, with every other net held.

No cell is added, removed or moved, fill cells included, so the change passes the sign-off's ``frozen`` check with ``base_layers``. Flipping a bit back to 0 is the same change the other way. Because the two cells stand side by side, the rerouted net is as long as before to within the width of one cell.

A metal-only ECO is a change of function, so it follows the requirements' rule for ECOs. Its RTL change is a patch in ``eco/`` on a copy (for the revision, the ``VALUE`` parameter of the bit's ``ppm_metal_tie``), with the bench's and the model's expected ``REVISION`` in the same patch, and the patched RTL is resynthesized for the equivalence checks. Its sign-off configuration keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against 2.0's final layout. The router also moves wires of neighbouring nets when it routes a changed one, so the ECO routes the changed nets with every other net held (the held nets made special wires in a scratch session, as the sign-off's notes on ECOs describe), its goals are 0 cells added, removed and moved and the count of nets that it changes, and the timing is signed off again. The layout holds fill cells only, no metal fill, so no fill is redone.

Sticky lock-lost bit
--------------------

From release 3.0 ``STATUS[14]`` is an ordinary flop of the register file, ``u_regs.lost_sticky_q``, with 2.1's next state ``lock_lost | (Q & !(clear & wdata[14]))``, on ``clk`` and the synchronized ``rst_n``. It is read as bit 14 of the status word through the register part, at the same access edge as 2.1's fifth part, so the outcome at the ports is 2.1's (the LINZ-PPMRX interface, Lock losses). The spare islands of 3.0 are whole again.

The rest of this section describes 2.1, which built the bit from spare cells in metal alone.

Release 2.1 adds ``STATUS[14]``, lock lost (sticky), and sets the metal revision field to 1, as a change of wires and vias on 2.0's final layout (the DEF written after the final stage's second south VDD strap). Nothing else changes. The LINZ-PPMRX interface gives the function (Lock losses, Requests that meet). The change is a patch in ``eco/`` on a copy of the RTL, and ``flow/metal_eco.tcl`` makes it on the layout (Releases).

The function is built from cells of the register file's island ``u_spare_regs`` only:

- The bit is spare flop 0. Its next state is ``lock_lost | (Q & !(clear & wdata[14]))``, with ``clear`` high for a write to ``STATUS_CLR``. It takes three gates: NAND2 (``clear``, ``wdata[14]``), AND2 (Q, NAND), OR2 (AND, ``lock_lost``). The flop is on ``clk``, on the tree and in its scan chain from 2.0, and on the synchronized ``rst_n``, so ``reg_rst_n`` and ``fb_rst_n`` leave it.
- The bit is read through a fifth registered part of the read multiplexer, the room that Spare cells left for it, on spare flop 35. Its next state is ``valid ? (STATUS address & Q0) : Q35``, one MUX2 and two AND2 (the STATUS address from two partial decodes, then with the bit). An OR2 joins Q35 to the count's part, bit 14, in the answering cycle. Like the other parts it loads at every access, writes too, and the answer takes the parts only for a read (``read_busy``), so a write to ``STATUS`` still returns 0.
- The revision field's bit 0 moves from ``u_metal_revision[0].u_bit.u_low/L_LO`` to ``u_high/L_HI`` (Metal revision).

The fifth part is chosen over the register part because of where the cells are. The register part's bit 14 and its read register sit at (1,858, 38) um, 400 to 600 um west of the island, so a spare gate in that path would add about 1 mm of wire to one of the register part's paths. The answering cycle's OR of bit 14 (``u_regport.u_core._381_``) and ``core_rdata[14]`` stand at (2,269, 265) um, 100 um north of the island, beside ``LOCK_LOSSES``'s part. The only net of 2.0 that carries the whole STATUS address decode, ``u_regs._0922_``, lies on the register part's critical decode 800 um away. Loading it cost 0.9 ns of the register part's setup slack on the estimate below (-0.136 to -1.038 ns), so the address is decoded in the island from two partial decodes that end beside it.

Nets of 2.0 that the change joins, named in 2.0's final netlist. Each was found by random simulation of that netlist against its function, and the sign-off's ``equiv`` proves the result:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Driver, place (um)
   * - ``net15556``
     - write to ``STATUS_CLR`` (as for bits 7:4)
     - inv_4, (2,270, 238)
   * - ``_6023_``
     - ``access_wdata[14]``
     - inv_1, (2,475, 208)
   * - ``_2362_``
     - ``lock_lost``, the correlator's loss pulse
     - ``u_corr.lock_lost`` Q, (2,303, 83)
   * - ``_6002_``
     - ``access_valid``
     - inv_2, (2,285, 265)
   * - ``net21826``
     - ``access_addr[11:4]`` = 0
     - and2_1, (2,241, 193)
   * - ``net21010``
     - ``access_addr[3:0]`` = 8
     - buf_1, (2,476, 204)
   * - ``_0667_``
     - ``read_losses_q[14]``
     - its flop, (2,325, 276)

The spare cells are taken by query in the ECO script: for each function, in the order of the table, the free cell of the right type in ``u_spare_regs`` (every used input still on its own tie cell) whose centre is nearest, by the sum of Manhattan distances, to the cells that it joins and the spares taken before it, the lower name on a tie (``g_or[14]`` and ``g_or[17]`` tie for the first pick). The script writes the table to its report and stops if a pick differs from this table, which the RTL patch follows for the flops.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare cell
     - Place (um)
   * - answer OR, bit 14
     - ``g_or[14]``, or2_1
     - (2,272.6, 160.7)
   * - read register of the bit (flop 35)
     - ``g_flop[35]``, sdfrbpq_1
     - (2,262.5, 130.4)
   * - read hold multiplexer
     - ``g_mux[18]``, mux2_1
     - (2,269.0, 138.0)
   * - sticky bit (flop 0)
     - ``g_flop[0]``, sdfrbpq_1
     - (2,282.6, 107.7)
   * - bit and STATUS address
     - ``g_and[28]``, and2_1
     - (2,272.6, 96.4)
   * - STATUS address
     - ``g_and[27]``, and2_1
     - (2,267.8, 96.4)
   * - set OR
     - ``g_or[17]``, or2_1
     - (2,287.0, 160.7)
   * - hold AND
     - ``g_and[31]``, and2_1
     - (2,287.0, 96.4)
   * - clear NAND
     - ``g_nand[48]``, nand2_1
     - (2,287.7, 145.5)

Every moved pin, with its old and new net (the spares' pins are ``u_spare_regs.NAME.u_cell/PIN``):

.. list-table::
   :header-rows: 1

   * - Pin
     - Old net
     - New net
   * - ``g_nand[48]`` A, B
     - its tie ``_0221_``
     - ``net15556``, ``_6023_``
   * - ``g_and[31]`` A, B
     - its tie ``_0661_``
     - ``_0030_`` (flop 0 Q), ``_0222_`` (NAND out)
   * - ``g_or[17]`` A, B
     - its tie ``_0191_``
     - ``_0662_`` (AND out), ``_2362_``
   * - ``g_flop[0]`` D
     - its tie ``_0066_``
     - ``_0192_`` (OR out)
   * - ``g_and[27]`` A, B
     - its tie ``_0641_``
     - ``net21826``, ``net21010``
   * - ``g_and[28]`` A, B
     - its tie ``_0651_``
     - ``_0642_`` (address), ``_0030_``
   * - ``g_mux[18]`` S, A0, A1
     - its tie ``_0547_``
     - ``_6002_``, ``_0012_`` (flop 35 Q), ``_0652_``
   * - ``g_flop[35]`` D
     - its tie ``_0048_``
     - ``_0548_`` (multiplexer out)
   * - ``g_or[14]`` A, B
     - its tie ``_0163_``
     - ``_0667_``, ``_0012_``
   * - ``u_regport.u_core._381_`` D
     - ``_0667_``
     - ``_0164_`` (answer OR out)
   * - ``u_metal_revision[0].u_bit.u_high`` L_HI
     - ``u_metal_revision[0].u_bit._1_`` (its own net)
     - ``_6171_``
   * - ``u_metal_revision[0].u_bit.u_low`` L_LO
     - ``_6171_``
     - ``u_metal_revision[0].u_bit._1_``

That changes 27 nets: the 9 tie nets, the 9 spare outputs (the flops' Q nets already reached the next scan input), the 7 nets of 2.0 in the table above, the revision bit's net, and the tie-high's own net of one pin, which the tie-low's output takes, so that no net is removed and both tie cells stay connected (the sign-off counts a cell with no connection as removed, as its first run on 2.1 showed). This count is the ECO's ``nets_rerouted`` goal. The sign-off counts 26 of them as rerouted, since the one-pin net has no wire before or after.

Before any route, the new paths were timed on 2.0's final layout with these connections made and every wire estimated from the pins' places, in ``func`` mode with 0.2 ns setup and 0.05 ns hold uncertainty and 5% OCV, one corner a session (``make metal-eco-estimate``). The same estimate of 2.0 and 2.0's sign-off parasitics stand beside them. The estimate reads 0.6 to 0.8 ns of setup below the extraction on 2.0's paths, and hold alike, because it takes every wire, the clock tree's too, from pin places, so only the difference between the two estimate columns counts. Rows "through" a net give the worst path through any load of that net of 2.0.

.. list-table::
   :header-rows: 1

   * - Path
     - 2.1 estimate, setup slow / hold fast
     - 2.0 estimate
     - 2.0 sign-off (R19's parasitics)
   * - into the sticky bit's D
     - +0.910 / +0.357
     - tied
     - tied
   * - into the read register of the bit
     - +1.944 / +0.286
     - tied
     - tied
   * - bit 14 of the answer, through the new OR
     - +4.650 / +0.428
     - none
     - none
   * - bit 14 of the answer, worst
     - +1.422 / +0.265
     - +1.422 / +0.265
     - +2.024 / +0.265
   * - register part, worst bit
     - -0.136 / +0.267
     - -0.136 / +0.267
     - +0.659 / +0.268
   * - through ``net15556`` (write to ``STATUS_CLR``)
     - +0.794 / +1.112
     - +0.902 / +1.171
     - +1.555 / +1.069
   * - through ``_6023_`` (``wdata[14]``)
     - +1.695 / +1.259
     - +2.158 / +1.162
     - +1.466 / +1.254
   * - through ``_2362_`` (``lock_lost``)
     - +3.935 / +0.279
     - +3.979 / +0.267
     - +3.928 / +0.240
   * - through ``_6002_`` (``access_valid``)
     - +0.840 / +0.765
     - +0.973 / +0.766
     - +1.491 / +0.675
   * - through ``net21826`` (address 11:4 zero)
     - +0.324 / +0.832
     - +0.499 / +0.951
     - +1.256 / +0.908
   * - through ``net21010`` (address 3:0 eight)
     - +0.216 / +1.301
     - +0.535 / +1.252
     - +0.820 / +1.009
   * - through ``_0667_`` (count part, bit 14)
     - +4.650 / +0.246
     - +5.056 / +0.214
     - +5.032 / +0.213

The change costs at most 0.32 ns of setup through the nets that it joins (``net21010``, whose buf_1 drives 300 um more), where 2.0 has 0.8 ns or more on extraction, and no hold. No buffer or delay cell of the island is needed, so none is taken. Setup at the fast corner, hold at the slow one and ``shift`` mode are left to the sign-off, which times every mode at both corners on 2.1's extraction.

The sticky bit's worst path starts at ``access_addr`` through the write decode of ``STATUS_CLR``, not at ``lock_lost``. The sign-off's slack of every new path on 2.1 is in the run record of 2.1.

Only the new wiring is routed, and every old wire that the change does not need to touch stays. A
first session from 2.0's final DEF takes the spares and moves the pins (``flow/metal_eco.tcl``).
``scripts/eco_trim.py`` then reads each changed net's old route as a graph of its segments and vias,
cut at every junction, and works in this order:

- For a pin that leaves a net, the wires and vias that served that pin alone are removed, from the
  pin back to the first junction or remaining pin, so that no stub is left. The nine tie nets lose
  their whole route, since every input of a taken spare leaves its tie. ``_0667_`` loses the via stack
  and the 51 um of Metal3 that reached ``_381_`` D.
- Where the route served the leaving pin and one other pin only, and a pin joins in its place, only
  the via onto the leaving pin is cut. That is the revision flip: the Via1 onto ``L_LO`` goes, and
  ``L_HI`` is routed to the Metal2 landing left above it, so the net's run on Metal5 to the register
  part stays as it was.
- For a pin that joins a net, the target is the kept segment on Metal1 to Metal3 nearest to it,
  0.5 um clear of the segment's ends. A target is taken only from what stays, never from a pin that
  leaves or a shape just removed.

A scratch session (``flow/metal_eco_route.tcl``) reads the connected DEF and holds every net as
special shapes, the changed nets with what the trim kept. Each net that gains pins gets a branch net,
which takes the joining pins and a pin shape on its target. That shape is cut out of the held copy, so
the router reaches it as its own net and never ends on another net's metal. The branches and the
spare outputs, which had no wire, are routed on Metal2 and Metal3 with pin access on Metal1. The
router's antenna cure is left out there, because a branch alone has no driver and would count as an
open gate, and the cure would add diodes. ``scripts/eco_splice.py`` then writes each changed net with
its connections from the connected DEF, the kept statements and its branch's wiring, and leaves every
other line of the DEF as it was but the count of nets. It fails if a net outside the list changes its
connections, if a branch belongs to no changed net that keeps its route, or if a via is not defined
alike, and it lists every removed and added statement with the masks that it touches
(``metal_eco_wires.txt``). The router's own checker and the antenna check read the spliced layout,
where the branches meet the kept wires. Opens, shorts and the rules at those junctions are left to the
sign-off's ``routing``, ``lvs``, ``drc``, ``antenna`` and ``frozen`` checks. No cell is added, removed,
moved or resized, and no metal fill is redone, since the layout holds none.

Every branch stays on Metal1 to Metal3, because its pins are on Metal1 and its target on Metal2 or
Metal3, and no new path needs a faster layer (the estimate above). The removed and added statements
touch Metal1, Via1, Metal2, Via2 and Metal3 only (``metal_eco_wires.txt`` of trial M6 and of R20, the
same layout), so 2.1 changes these five masks and leaves Via3 and every layer above it, which the
``frozen`` check holds, and every base layer:

.. list-table::
   :header-rows: 1

   * - Mask
     - Statements removed
     - Statements added
   * - Metal1 (via landings)
     - 28
     - 26
   * - Via1
     - 28
     - 26
   * - Metal2
     - 71
     - 271
   * - Via2
     - 18
     - 90
   * - Metal3
     - 29
     - 162

The first route of 2.1 (trial M5) routed every changed net whole, so the old routes of six long nets
lost their Metal4 segments and two of them (``net15556`` and ``_6171_``) their Metal5 segments, and
Metal1 to Metal5 and Via1 to Via4 changed. Two earlier ways to keep the old wires failed (trial M2):
left regular, they were ripped up and routed again, and made special shapes of their own nets, they
shut in 19 of those nets' pins.

Power recovery
--------------

Release 3.0's base layout draws 379.50 mW at the peak workload (typical corner, extracted
parasitics, the workload's window of 2,048 cycles, trial Q0), against 376.55 mW for 2.1 (R20). The
aim for 3.0 is at least 15% below 2.1, that is 320 mW at most, with every target of the
requirements met. The LINZ-PPMRX power document (Peak power by cause) takes the peak apart: flop
clock pins draw 125.4 mW and the SRAMs 120.7 mW, and the lane evaluators draw 79.1 mW although each
has a stream in progress at 60 of the window's 2,048 edges. Most flops whose value holds at nearly
every edge sit on a free or always-open clock behind a hold multiplexer.

A saving counts only as the baseline was measured: a routed layout of the measure, built by the full
flow from its RTL, and the sign-off's ``power`` check over the same window at the typical corner,
each ``signoff run --only`` with its own ``--out`` (``runs/q0_q4_power_trials.rst``). A measure must
keep the function at every port in every cycle, so the testbench runs unchanged. An RTL measure is
proved equal to 3.0's RTL by the equivalence checker from reset with ``test_mode`` held at 0, unit by
unit where the lane does not finish (``tests/measures``, ``make measure-equiv``), and a measure
without a proof stays out of 3.0. The bench's full runs do not stand in for the proof, because the
sink checks beats by order and content and would pass a beat one cycle late. The checker was seen to
find exactly that: measure 90, one more register at the metric unit's output, is not equivalent.

Measures
~~~~~~~~

Every measure below is an RTL change that puts registers behind instances of ``ppm_clock_gate``
(sg13g2_slgcp_1, held open by ``test_mode``), so scan shifts through them as through the gates of
2.0. The savings come from routed trials: E1 alone (Q1), E1 with G2 (Q2), E1a with G2 (Q3) and E1a
with G2 and G3 (Q4). A single measure's saving is the difference of two trials, so it is measured
beside the others named.

.. list-table::
   :header-rows: 1

   * - Measure
     - Change
     - Saving (mW)
     - Proof
     - State
   * - E1a
     - Evaluator: the differences, prefix sums, window sums and the two minimum stages load through five clock gates enabled by their stage flags (``valid_v1``, ``step_v2`` to ``step_v5``)
     - 36.3 (Q0 to Q3, less G2 of Q1 to Q2)
     - proved, evaluator (measures 1 and 3)
     - in 3.0's plan
   * - E1b
     - Evaluator: ``word_v1`` loads only on a stream word, and the delay line shifts only with one (two more gates)
     - 45.0 (Q3 to Q2)
     - no answer: the lane in 1,119 s and the fold with the evaluator in 1,155 s (measure 6)
     - out of 3.0: no proof
   * - G2
     - Lane result register and the header's 16 match counts behind gates on their load conditions
     - 15.2 (Q1 to Q2)
     - proved, lane (measures 2 and 4)
     - in 3.0's plan
   * - G3
     - Evaluator's sums, minimum and results, and the lane's kept phase, behind gates on their load conditions
     - 9.9 (Q3 to Q4)
     - proved, evaluator and lane (measures 3 and 4)
     - in 3.0's plan

What each measure costs, taken on Q4 against Q0 (sign-off ``--only slack,clocks,electrical,ir,power,size``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Q0 (base)
     - Q4 (E1a, G2, G3)
   * - power (mW)
     - 379.50
     - 318.09
   * - clock power (mW)
     - 57.15
     - 44.97
   * - logic cells
     - 106,406
     - 104,410 (108 more clock gates, 2,104 fewer other cells)
   * - cell area at placement (um2)
     - 4,207,543
     - 4,186,334
   * - setup, func, slow / typical / fast (ns)
     - +0.336 / +1.640 / +2.219
     - +0.141 / +1.617 / +2.195
   * - setup, shift, slow (ns)
     - +2.572
     - +1.265
   * - hold, worst (ns)
     - +0.114
     - +0.107
   * - clock skew, clk, slow (ns)
     - 0.300
     - 0.457
   * - static IR drop at the peak
     - 0.904%
     - 0.813%

The setup margin at the slow corner falls by 0.195 ns. Q4's worst path (``u_slot.slot_count[15]``
to ``u_loop.error_scaled[15]``) lies outside the changed logic, and it lost the margin to the new
placement and clock tree, whose skew grew by 0.157 ns because the tree builder balances the new gated
branches coarsely. Both stay within the sign-off's limits, which Q4 passes. The risk to the function
is covered by the proofs, and the gates add no state that a scan test cannot set. Q4's RTL also
passed the sign-off's ``mutants`` check with this part's bench, 26 of 30 over all modules and 17 of
20 in control logic, and none of its survivors lies in the measures' logic, so the held bench needs
no test for them.

Not taken, and why:

- E1b: the largest single saving, but neither proof finished. Its delay line holds older words in
  place of the read data that the released RTL passes through it between streams, so the two designs
  agree only while a stream has filled the line, which the checker has to derive from the fold's
  counters. It stays as the next measure to prove (``runs/q0_q4/q2.patch``).
- Register file, search and mode controllers (about 4.5, 2.1 and 0.7 mW of flop clock power, D = Q
  at every edge): each under 5 mW, so none was trialled. The register file's gates need
  ``test_mode`` as a new port, which moves its proof to the whole receiver.
- Lane SRAMs: every read is used, and skipping the 76 accesses a lane that store an unchanged word
  would save about 0.33 mW a lane, under 4 mW in all, for a change to the fold's read-modify-write
  pipeline.
- The clock tree's leaves: each drives 8 sinks, the Liberty's fanout limit, so the tree cannot be
  built with fewer leaf buffers. The measures cut its load instead (57.1 to 45.0 mW).

Peak power of 3.0
~~~~~~~~~~~~~~~~~

With E1a, G2 and G3, 3.0 reaches 318.1 mW at the peak workload and typical corner: the base's
379.50 mW less the 61.4 mW that trial Q4 measured, 15.5% below 2.1's 376.55 mW, with every target
that Q4 was checked against met. Two errors of the figure itself apply to the base and to Q4 alike:
the elastic buffer's SRAMs read 2.9 mW low, and glitches, which no figure counts, add about 15 mW
(Peak power by cause). The measures' RTL is kept for the next issue as the trial patches in
``runs/q0_q4``, and ``rtl/`` carries 3.0's function only.

Outline and pins
----------------

Release 2.0 keeps the outline, ports, pin shapes and pin order of release 1.2, so that the chip's floorplan takes it unchanged. The floorplan reads them from ``signoff/ppmrx_1v2_outline.def``, which ``scripts/outline_start.py`` wrote from 1.2's final layout (DEF sha256 43474bbec0f5) and which is committed as a generated file. The die, the core and every signal pin come from that file, and the macros, bands and guides are derived from the core as before. The supply taps on TopMetal2 are drawn by the grid stage where the requirements put them, at the quarter points of the north edge and the third points of the south edge, as before.

Three checks hold the result:

- the sign-off's ``frozen`` check (ports, pins, pin order and outline) against the same file;
- ``make outline-check``, which writes the final layout's outline, rows, SRAMs and every pin, the supply taps included, the same way and compares them with the file, since the ``frozen`` check does not read supply pins. The die, each row's first and last site and every pin must be equal. The SRAMs and the cuts of the rows around them are listed where they differ, because the bands follow the units' areas: in 3.0 the top row of lane SRAMs sits one cell row (3.78 um) lower than in 1.2 and 2.0, where the check compared every line and failed on it (run R21);
- a comparison of 2.0's LEF view with 1.2's hand-off LEF by ``scripts/check_pins.py`` (size, every pin's direction, use, layer and shapes), which does not rest on the generated file, run for the release record because 1.2's LEF is built at its own commit.

RTL freeze
----------

The RTL of release 1.1 was frozen at commit f41e2f2. Release 2.0 changes the RTL for three reasons:

- release 1.2's function, the lock-loss counter, which 1.2 held as a patch and built as an ECO, is now in ``rtl/`` exactly as 1.2 had it;
- ``REVISION``, because firmware could not tell 1.1 from 1.2 (R18's record, Telling releases apart);
- the spare-cell islands, because 1.1 had none.

Release 3.0 changes the RTL for these reasons:

- release 2.1's function, ``STATUS[14]``, which 2.1 held as a patch and built in metal on spare cells, is now in ``rtl/`` with 2.1's behaviour, and ``REVISION`` reads 0x0000_3000;
- the register port across ``rst_n``: in 2.0 and 2.1 a cut access could act again after its acknowledge, ``reg_ack`` could fall while ``reg_req`` was high, and a cut read could return 0 or a mix of two words (the LINZ-PPMRX interface, Requests that meet);
- ``RES``, which 2.0 and 2.1 cleared when a search started;
- the miss limit, which 2.0 and 2.1 did not reach when ``CORR`` lowered it below the misses already counted.

A later RTL change needs a reason from a report, a review or a failing test, named in its commit.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - How it is built
   * - 1.1
     - 5eb02d2
     - ``make signoff`` at that commit: the flow from RTL to GDS
   * - 1.2
     - 02dcae4
     - ``make signoff`` at that commit: 1.1, then the functional ECO of ``eco/`` on its routed layout
   * - 2.0
     - 7b965e3
     - ``make signoff`` at that commit: the flow from RTL to GDS, with the spare stage
   * - 2.1
     - 3cae38f
     - ``make signoff`` at that commit: 2.0, then the metal-only ECO of ``eco/`` on 2.0's final layout (Sticky lock-lost bit)
   * - 3.0
     - this plan
     - ``make signoff``: the flow from RTL to GDS, with the spare stage

The functional ECO of 1.2 (``eco/``, ``flow/eco1.tcl`` and their targets and configuration) has left the current tree, because its patches no longer apply once the counter is in ``rtl/``, and it started from 1.1's routed layout, not 2.0's. Its run records stay in ``runs/``. That ECO also removed fill, legalized and repaired, which change base layers, so it could not serve a metal-only change. The metal-only ECO of 2.1 has a script of its own that only reconnects spare cells and tie pins and routes the changed nets, and is judged by ``signoff/ppmrx_2v1.toml``, whose ``[frozen]`` table keeps ``base_layers`` against 2.0's final DEF of the same build. Its RTL, bench, model and case changes were patches in ``eco/`` that ``make metal-eco-src`` applied to a copy. With 3.0 they are in ``rtl/``, ``tb/`` and ``model/``, so the ECO stage of 2.1 (``eco/``, ``flow/metal_eco*.tcl``, its scripts and ``signoff/ppmrx_2v1.toml``) has left the tree as well. 2.0 and 2.1 build at their own commits, and their records stay in ``runs/``.
