F4: second full pass and sign-off of both levels
=================================================

Run F4 took commit 55b8452 through ``make finish`` for both revisions, side by
side on 7 threads each, from a clean worktree. The Vt-swap ECO of commit
2c12826 (``make eco``) then ran on both routed databases, and the whole
``signoff run`` of each level read the ECO's result, with the sign-off
configuration of commit 2c12826 and ``--record``. The RTL is that of run F3's
successor commits, with the channel registers kept apart.

Changes since F3, each made for a finding of F3:

* M8 and M9 straps of 2 um, the widest that the rules allow, on a 6 um and
  6.144 um pitch, and M6 pairs every 5.4 um over the SRAMs. The M7 strap pair
  every 12.288 um had already been committed after F3.
* Assumed bump sites in two rows of alternating rails, so that both rails have
  bumps over the SRAM rows along the south edge.
* After the clock tree, every leaf buffer is moved to the centre of its
  registers, and every SRAM clock pin gets a buffer of its own beside the pin.
* Sizeable scan flip-flops, 20% slew and capacitance margins, supply
  connections after the tree, and the channel registers kept apart in the RTL,
  all committed after F3.
* The timing models are written from the final SDC without driving cells.

Static drop probes on the F3 layout
-----------------------------------

The grid was chosen with probes on run F3's revision A database: its supply
wires were removed, the grid was built again with ``pdngen``, and
``signoff run --only ir`` (which also runs ``power``) read the result. Cells
and their power were those of F3.

.. list-table:: Static drop, F3 revision A database, grid built again
   :header-rows: 1

   * - grid and feed points
     - VDD
     - VSS
   * - F3 grid with the M7 pair every 12.288 um, F3 bump sites
     - 14.7%
     - 15.7%
   * - M8 and M9 2 um straps (M8 only 0.7 um apart, under the rule), F3 bump sites
     - 2.9%
     - 4.3%
   * - M8 and M9 2 um straps, bump rows of alternating rails
     - 2.0%
     - 2.9%
   * - the same with SRAM M6 pairs every 5.4 um (the grid of F4)
     - 1.5%
     - 2.3%
   * - the same with M7 pairs every 6.144 um instead
     - 1.5%
     - 2.3%

The SRAM M6 pairs were taken rather than twice the M7 straps, since they cost
M6 tracks over the SRAMs only, where M7 straps would cost tracks everywhere.

A repair on the routed database that was withdrawn
--------------------------------------------------

A first ECO stage repaired run F3's revision A database with
``repair_design`` and ``repair_timing`` at extracted parasitics (setup -84.2 ps
to -9.4 ps estimated, 327 hold buffers, the 241 slew misses mended, 769 cells
new or resized) and then routed the 1,649 touched nets again. The detailed
router rerouted every net, reached 1.2 million violations at 30% of its first
pass and 27 GB, and was stopped. The stage was withdrawn, and the Vt-swap ECO,
which changes no wire, took its place.
