==============================
Georgina-NFB Integration Notes
==============================

1 Placement in the ray core
===========================

Georgina-NFB is placed once in each ray core, between the eight intersection lanes and the L1. It
is a rectangle of about 600 x 240 um with the lane ports on the south edge in lane order, 75 um a
lane, so that the lanes abut it. The L1 ports lie on M3, M5 and M7 along about 9 um at the centre
of the north edge, and the ring and test ports are on the west edge. The block routes on M1 to M7,
and M8 and M9 carry its power meshes under bumps on a 50 um grid over the whole block. The ports
are given in the Interface, section 2, and their budgets in the Port Budgets, section 1.

2 Clocks
========

``clk`` runs at 1.2 GHz from the root that also clocks the lanes and the L1. The block's insertion
from its ``clk`` port to any flop is at most 595 ps, and the lanes and the L1 are balanced to the
same insertion on the shared root. The port budgets assume that balance. Clock gating is internal
and needs no enable from outside.

``ring_clk`` runs at 100 MHz and may come from any source, because it has no timing relation to
``clk``. Every crossing between the two is inside the block. In scan shift both clocks run at
10 ns with ``test_mode`` and ``scan_en`` high, and in functional operation both are held low.

3 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each may be asserted
asynchronously and released at any time, because each is synchronized inside. Each must be held
for its minimum length with both clocks running (Specification, section 6.4).
The lanes and the L1's port for this block take ``rst_n`` as well. ``test_mode`` bypasses the
synchronizers and is for scan only.

At power-up both resets are asserted and may be released in either order. The lanes then wait for
``lane_req_ready``, which rises once the configuration has reached the core. A ring reset alone
returns the block to its default configuration without stopping traffic.

4 L1
====

The L1 sees at most one miss a cycle, at most 32 outstanding misses from this block and never two
for one node. It may return fills in any order, each with its two beats in consecutive cycles.
``l1_fill_ready`` is not a flow control. It is low only in a core reset, so the L1 needs no buffer
for this block's fills outside reset.

The L1 must be able to cancel every read of this block and every fill beat it holds for the block
within the minimum core reset, as required in the Interface, section 8. Without the cancel, a fill
for a miss made before a core reset could complete a new miss for the same node with data from
before the reset.

5 Lanes
=======

A lane may offer a request in every cycle and must take a beat in every cycle. It matches each
node to its request by the tag, and it does not reuse a tag while that tag is outstanding. The
lanes are reset with the block and forget their outstanding requests.

6 Ring host
===========

The ring host drives the five ring commands and data at ``ring_clk`` and follows the rules of the
Interface, section 6.1. Configuration is written and status read as follows:

1. To write, the host shifts in all 328 bits, chain bit 0 first, pulses ``ring_update`` and waits
   eight ``ring_clk`` cycles.
2. To read, the host pulses ``ring_capture``, waits eight ``ring_clk`` cycles and shifts 328 times,
   reading ``ring_out`` before each shift. Shifting the configuration back in at the same time
   keeps it in the chain for the next update.
3. To invalidate a bank, the host writes its ``invalidate`` bit as 1 and, in the next write, as 0.
   Each applied update with the bit at 1 starts another invalidate. After a core reset the ring
   applies its staged configuration again, so a bit left at 1 starts one more invalidate, which
   finds the window empty and holds the bank's credits for a few cycles.
4. A capture that a core reset overlaps can return a mix of old and cleared counters, segment by
   segment. The host discards it and captures again after the wait of the Interface, section 6.1,
   rule 5.

7 Hand-off views
================

``make handoff`` builds the hand-off views of ``nfb_top``, with the four ``nfb_bank`` copies
inside, from a clean checkout into ``build/handoff``. Every view is taken from each level's
database after its IR ECO (Specification, section 8.2), which adds supply straps alone, and the
top's layout holds the partition's ECO layout. The views are listed below.

=========  ==========================================================================
View       Content
=========  ==========================================================================
GDS        Layout of the top after its IR ECO, with the partitions' ECO layout merged
LEF        Outline, pins on their edges and layers, routing and power obstructions
Liberty    Timing of the ports at the slow, typical and fast corners, one file a corner
Netlist    Netlist after the IR ECO, with the scan chains stitched
SPEF       Parasitics of the top level after the IR ECO
SDC        Clocks, port budgets and exceptions for ``func`` and ``shift``
=========  ==========================================================================

Each Liberty view is written in a session of its own corner from an SDC that puts no driving cell
on the clock port, so its arcs hold no driver delay and the integrator times the chip's own clock
driver. Power figures that rest on the SRAM views are estimates (Specification, section 8). The
sign-off status and the measured figures are in the run records.
