Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. They worked concrete cases
through it and reported the faults below, each with its failing case. A
second reading of the plan and the requirements added cases R1 to R4. The
table keeps the fix and the test or run that covers each case. A case whose
test has not landed yet says so.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - All pairs of a sector pass with ``cand_ready`` high. Two candidates a
       cycle arrive at the merge and one leaves, the buffer never fills, and
       each four-entry lane FIFO overflows after 8 cycles.
     - high
     - The stall also watches every lane FIFO's free entries.
     - Bench runs ``allpass`` with ``cand_ready`` high and with random
       ``cand_ready``: no candidate lost, words equal the model's.
   * - 2
     - A stall near a sector's end lets the loader overwrite entries of the
       file with the next sector, so cross-sector pairs are tested and real
       ones never. A stall mid-load hides writes from the scheduler's masks.
     - high
     - The stall freezes the loader's read launch, both stages and the file
       write enable together with the scheduler. The scheduler follows the
       file's write port.
     - Bench run ``allpass`` with random ``cand_ready``, compared pair by
       pair with the model.
   * - 3
     - A ninth vertex or a 17th track that carries the end flag is dropped,
       the list stays open and every later event pairs with the next
       event's vertices. An event with no tracks has no legal word.
     - high
     - Dropped words still end their event or list. Sector tag 7 carries no
       track, so tag 7 with ``trk_eoe`` closes an empty event. Sources restart
       at an event boundary after a core reset alone.
     - Bench run ``drops``, each case followed by a normal event.
   * - 4
     - The lane estimate of 18,000 cells is below its own multiply list of
       about 28 products, so two lanes with pointing in each lane exceed the
       planned size.
     - high
     - One pointing unit behind the merge. The trial synthesis counts cells
       per unit and sets ``LANES``.
     - Trial synthesis cell count in ``runs/``.
   * - 5
     - Lane 1, the file, the scheduler and the register block do not fit the
       south-west quadrant at 54%, while the band for a third lane stays
       empty.
     - high
     - File and scheduler sit along the notch's inner edge in the north-west
       quadrant. Each quadrant is held near the overall utilization.
     - Floorplan check script and the layout picture.
   * - 6
     - A source that sends a sector's positive tracks before its negative
       ones gives no pair before the ninth write, about 290 cycles in all.
       An all-pass event needs 385 output words.
     - medium
     - Positive tracks are stored upwards from entry 0 and negative ones
       downwards from entry 15, and the loader alternates charge. The
       specification derives the candidate count that the bound covers.
     - Bench run ``workload`` (tracks sorted by charge) prints
       ``FIGURE event_cycles``. The all-pass event is checked for no loss.
   * - 7
     - With ``cfg_rst_n`` low alone the raw ``reg_req`` still reaches the core.
       A core reset while ``reg_ack`` is high drops the acknowledge and
       repeats the access.
     - medium
     - A ``cfg_clk`` flop holds "request pending" and crosses in place of the
       pin. ``reg_ack`` is a ``cfg_clk`` flop that falls only after
       ``reg_req`` has fallen.
     - Bench runs for each reset alone in mid-handshake and at minimum
       length, and an access in the first cycle after each reset.
   * - 8
     - Event N+1's configuration snapshot is taken while N's pairs are still
       in the lanes, so a write acknowledged after N started changes part of
       N.
     - medium
     - Two snapshot slots, selected by the event bit carried with each pair.
     - Bench run ``cuts``, compared with the model's per-event snapshot.
   * - 9
     - Swapping every flop for a scan flop after the floorplan adds about
       730 um2, so an outline sized at 54% starts at 56 to 58%.
     - medium
     - The outline is sized with every flop at the scan flop's area.
     - Floorplan check script after the scan swap.
   * - R1
     - An 18-bit radius cannot hold ``K / |curv|`` for every curvature code:
       either high-momentum tracks overflow or low-momentum radii lose all
       resolution, and code 0 has no radius.
     - high
     - The radius is ``2^26 / |curv|`` with code 0 taken as 1, kept as a
       16-bit mantissa and a shift, so every code has a radius from 4095 to
       67,092,480 with 14 to 15 significant bits. Centres, separations and squares
       are 28, 29 and 58 bits wide.
     - Lane unit test against the model with curvature codes 0, 1, -1 and
       -16384, and every bench run.
   * - R2
     - A configuration reset during a write lets the requester's pins change
       while the core samples them, so a different cut register is written.
     - high
     - Address, write flag and data are captured in ``cfg_clk`` flops when
       the request is accepted and are not cleared by ``cfg_rst_n``. Only
       these flops cross.
     - Bench run for the register port reset in every cycle of a transfer.
   * - R3
     - A core reset just after an access clears the core's acknowledge and
       read data while the acknowledge is crossing, so ``reg_ack`` rises with
       cleared data and the access is never retried.
     - medium
     - The core's acknowledge and read-data registers are not cleared by the
       core reset. The acknowledge falls only when the synchronized request
       falls, so an access acknowledged before the reset completes with its
       data.
     - Bench run for the core reset alone in mid-handshake.
   * - R4
     - With every conversion in the last-issued pairs, the merge's one word a
       cycle binds, and the 300-cycle bound covers far fewer than 250
       candidates.
     - medium
     - The specification derives the covered count for conversions placed
       in the last sector's pairs.
     - Bench run ``clustered`` prints its own figure.

Release 1.3, ECO 1
------------------

The change that lets a write clear the statistics counters was reviewed
before its RTL patch by one reviewer who saw only the requirements, the 1.2
interface notes and a description of the change with its planned RTL. The
reviewer worked cases across the register port's crossing, the counters'
clock gates, both resets and scan, and reported the faults below. The
crossing, the enable's timing against the gate's latch, the core reset alone
and the address decode held.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The trailer's event number was EVENTS bits 15:0. A clear under
       traffic renumbers the trailers (N-1, N, 1, 2 when the clear meets the
       trailer's own increment), and nine instances cleared at one moment
       number the same crossing differently.
     - high
     - The trailer takes its number from a 16-bit register of its own on
       the EVENTS clock gate, cleared only by the core reset. The ECO adds
       16 scan flops, stitched into the nearest chain link.
     - Bench run ``regs`` clears every counter under the ``basic`` traffic
       and compares every trailer word with the model; ECO 1's frozen
       check and scan checks (run 23).
   * - E2
     - A read and the following clear are two requests some 60 to 100 core
       cycles apart, so the events counted between them are in neither run.
       The change's claim that consecutive runs add up is false under
       traffic.
     - high
     - The claim is withdrawn. The interface notes state the gap and give
       the exact method, reads at each run boundary and differences modulo
       2^32, which needs no clear. The clear stays as the specification
       asks; no atomic read-and-clear is added.
     - Interface notes; bench run ``drops`` replays the same traffic with
       reads and with clears at fixed edges and checks each count.
   * - E3
     - The outcome of a clear that meets an increment was stated only inside
       the register block, where no port can see it.
     - medium
     - The interface notes give the clear's edge (the third ``clk`` edge
       after the ``cfg_clk`` edge that accepts the request), the bound at
       the ports, and a port-level form of the rule: a read and a clear
       taken at the same edge see every increment exactly once.
     - Bench run ``drops``: a read and a clear swept over eight edges
       across a dropped word's increment, summed per edge, and replays that
       put a clear on an increment of EVENTS, CANDS and VTX_DROPS.
   * - E4
     - The clear's decode of the held address reaches four clock-gate
       enables and 128 counter inputs from ``cfg_clk`` registers, and must
       settle within about 2 ns of the capture.
     - medium
     - None in the RTL. The held request fields are bounded by a 1.5 ns
       maximum delay to every ``clk`` endpoint, which takes in the new
       enables and inputs, and they are declared a qualified crossing.
     - Sign-off timing, exceptions and crossings checks of ECO 1 (run 23).
   * - E5
     - The outcome of both resets falling while a clear is in flight was not
       stated.
     - medium
     - A row in the interface notes' collisions: no ``reg_ack``, and the
       counter reads 0 after the resets.
     - Bench run ``drops``: a clear in flight at ``rst_n`` alone,
       ``cfg_rst_n`` alone and both, over a range of offsets, and a clear
       as the first access after each. The register-reset cases run with
       the traffic drained.
   * - E6
     - The register map still showed the counters as read-only, a 1.2
       register sweep would now clear them, and the wording of the register
       reset case was loose.
     - low
     - Mode RWC with contents counted since the reset or the last clear, a
       note on 1.2 software in the interface and integration notes, and the
       register reset case reworded.
     - Bench run ``regs``: writes to ID and 12 unused addresses ignored,
       clears with varied data leave ID and every RW register as they were.
