E01: flavour swaps as the ECO of the routed partition
======================================================

E01 ran the ECO stage on C05's routed partition (its ``8_route.odb``, one routing violation left) to find an ECO that
closes timing on routed wires without a second detailed route. The stage ran outside the build, at 2 threads, on a
copy of C05's routed database, with ``flow/lib/eco.tcl`` as committed with this record.

Cause
-----

On its extracted wires C05 missed setup at SS by 51.7 ps, although global-route repair had left it at -28.9 ps. The
earlier ECO called ``repair_timing`` and then routed the changed nets again. On the routed database, setup repair
stopped with RSZ-0074 in every form tried (incremental global route, placement estimates, no buffering, a fresh
global route), and with no global route in the session the first resize crashed in the router's callback. Routing
only the changed nets did not work either: after the incremental global route the detailed router assigned tracks to
all 226,707 vertical wires and took up every net at the pace of the first route. A trial with the guides cleared on
every net but one still swept the whole core in its first pass (10% in 2 min 20 s at 2 threads).

Fix
---

The cells of ASAP7 come in LVT, RVT and SLVT twins with the same outline and pins, so a swap between twins needs no
move and no wire. The ECO stage now works on the extracted wires alone:

- every cell on the 400 worst setup paths under 5 ps of slack is swapped to its faster twin (RVT to LVT, LVT to SLVT),
  the capture register too, until no path gains; clock buffers and clock gates keep their flavour;
- every cell on the worst hold paths under 4 ps, the launch register included, is swapped to its slower twin where
  the setup slack through it stays at 15 ps before and 5 ps after the swap; a round that costs more than 1 ps of
  setup is undone.

Two tool traps came up. OpenSTA's ``find_timing_paths -slack_max`` and the pins' ``slack_max`` property are in the
constraints' unit (ps), not in seconds. After some register swaps the incremental delay update reported setup at
-495 ps and -1334 ps, which a fresh session on the same database did not repeat; ``sta::delays_invalid`` before each
measurement gives the fresh figure, so the stage calls it in every round.

Results
-------

::

   eco: routed, setup slow WNS -51.7 ps TNS -4108.0 ps, hold fast WNS -3.4 ps, hold slow WNS -5.1 ps
   eco: setup round 1, 2031 cells faster on 400 endpoints, setup slow WNS -6.7 ps TNS -27.3 ps, hold fast WNS -4.1 ps, hold slow WNS -5.1 ps
   eco: setup round 2, 136 cells faster on 35 endpoints, setup slow WNS -6.7 ps TNS -6.7 ps, hold fast WNS -4.1 ps, hold slow WNS -5.1 ps
   eco: hold round 1, 51 cells slower on 50 endpoints, setup slow WNS -6.8 ps TNS -6.8 ps, hold fast WNS -0.0 ps, hold slow WNS 1.2 ps
   eco: hold round 2, 5 cells slower on 5 endpoints, setup slow WNS -6.8 ps TNS -6.8 ps, hold fast WNS 4.1 ps, hold slow WNS 11.8 ps
   eco: 2223 flavour swaps, listed in reports/8_eco_swaps.txt
   report: flavours LVT 17679 RVT 26071 SLVT 1801 (SLVT 4.0%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (C05)
     - After the ECO
   * - Setup WNS at SS (ps)
     - -51.7
     - -6.8
   * - Setup TNS at SS (ps)
     - -4108.0
     - -6.8
   * - Hold WNS at FF (ps)
     - -3.4
     - 4.1
   * - Hold WNS at SS (ps)
     - -5.1
     - 11.8
   * - SLVT share
     - 1.7%
     - 4.0%

The one endpoint left is an input path, ``node_rsp_valid`` through six gates to ``u_node_rsp_link.entry_enable[1]``,
whose cells are all SLVT already. Its six cells take 138 ps after the port, and its capture register is clocked
87 ps before the port reference pin at SS.

Not checked
-----------

The figures are the flow's own (OpenRCX extraction, OpenSTA), not sign-off's. The routing violation of C05 stays,
since a detailed route in the ECO takes up every net. Leakage after the swaps was not measured. C05's ECO database was
not taken on to GDS, since run C07 replaces it.
