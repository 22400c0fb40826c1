# cxl_ingress

`cxl_ingress` is the receive side of one x16 CXL port of a memory-pooling
switch, on ASAP7. It takes one 512-bit word per 1.41 GHz link clock from the
logical PHY, frames 68-byte and 256-byte flits in each subport of the
configured bifurcation, checks their CRC, writes CXL.cache and CXL.mem
payload into a 16-macro flit buffer read on the divided core clock onto
four 256-bit fabric channels, and CXL.io payload into a 4-macro io buffer
read on the divided io clock. It is hardened once, flat, and placed 16 times
on the chip. The datasheet is `doc/specification.rst`.

![Placed design](doc/images/cxl_ingress_placed.png)

*Placed design, placement run P1 (`runs/first_placement.rst`); the
register-file array is at the east edge and the framing engines in the
southern band.*

## Status

The design is **not signed off**. The RTL is complete at full size with two
framing engines (x16 and 2x8; the sizing parameter allows two to four), and
the layout flow runs to detailed placement. Clock tree, routing, GDS and a
full sign-off run are still open. Figures below come from runs S4 and P1 of `runs/runs.rst`,
made on the RTL of commit `78b1f31`, and from the testbench on the same RTL.

Closed:

- Specification, interface, integration notes and design review (`doc/`).
- Two Murphi models of the link protocol and the flit pipeline; both pass,
  and their counterexamples are in the specification (`doc/models.rst`).
- RTL of every unit of the plan; unit benches of the framer and the back end.
- Synthesis at full size meets clk_lnk by the synthesis estimate; the
  synthesized netlist is proved equal to the RTL.
- Constraints for both modes pass the early sign-off checks (lock, sdc,
  constrained, exceptions).

Open (each stands in `signoff/pending`):

- Three of the twelve testbench runs fail (crc, config, pidswap); the
  failures are not yet diagnosed between bench and RTL.
- Mutants and coverage are not yet in CI, since the bench does not pass.
- Clock tree, routing, GDS and every check that needs a final layout.
- Placed timing misses by 76.7 ps on the bound of the reset input into the
  io reset synchronizer (run P1); register paths are within about 2 ps.

A clean checkout with an empty HOME ran `make ci` to the end in about four
minutes on commit `005b61a` ("ci: 8 passed, 0 failed"), with the early
sign-off run on the placed and stitched design passing lock, placement
(taps), sdc, constrained and exceptions.

## Targets against results

The table below compares the specification's targets with what has been
measured. A dash means that no run has measured the figure yet.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, clk_lnk 709 ps, SS | met | +2 ps synthesis estimate; -76.7 ps placed (reset input bound) | S4, P1 |
| Hold, SS and FF | met | - | - |
| Skew per domain and crossing | 60 ps | - | - |
| Insertion, clk_lnk / divided | 380 / 450 ps | - | - |
| Starting utilization | 56% | 56% at the floorplan | P1 |
| SLVT share | at most 25% | 2.4% of cells | S4 |
| Routing layers | M1 to M7, M8 and M9 power | set in `flow/config.mk`; not routed | - |
| Static IR drop | 3% per rail | - | - |
| Cache and mem throughput | 100% | 100% (x16, 2x8) | bench workload |
| Write latency | at most 7 link clocks | 6 | bench workload |
| Fabric latency | at most 6 core clocks | 5 | bench workload |
| Cells | about 80,000 instances | 84,182 synthesized, 101,633 placed instances | S4, P1 |

## Use

The test command, which CI runs, is

    make ci

It runs `signoff run signoff/cxl_ingress.toml --only lock,design,bench`,
synthesis, the layout flow to detailed placement, `signoff --early` on the
placed design, equivalence of the last netlist with the RTL, and the
floorplan check. Other targets: `make synth`, `make floorplan`, `make place`,
`make check`, `make image`, `make -C model` (protocol models, outside CI),
`tests/run_bench.sh` and the unit benches in `tests/unit/`.

Needed tools: the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, and rumur for the models. The synthesis, layout, simulation and
equivalence tools and their versions are described in `tools/README.rst`.
`build/` may be a link to a cache folder; every result is rebuilt from the
committed files.
