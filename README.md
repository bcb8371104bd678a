# Monaghan-TFI

Monaghan-TFI is the track formatter and C1/C2/C3 interleaver of a helical-scan
instrumentation tape drive controller. It takes 64-bit words of user data from
the buffer manager, stores each frame in a double-buffered store of eight
512 x 64 SRAMs, adds RS(8,6) parity across tracks and RS(32,28) parity down
columns, and streams sync blocks with RS(72,64) parity, a header and a
scrambler to four write heads. It is one flat block, `tfi`, in IHP SG13G2 at
115 MHz on clk_core (slow corner, 1.08 V, 125 C).

The design is not signed off. What is closed and what is open is listed
below and in `signoff/pending`.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | frame format, codes, store, units, clocks, resets, crossings, floorplan |
| doc/interface.rst | ports, protocols, registers and the outcome of every reset |
| doc/design_review.rst | review findings, their fixes and the tests that cover them |
| doc/integration.rst | views, pins, clocks, scan and power for the chip level |
| runs/ | the run table and the record of each run that decided something |

## Tools

The project needs the tools installed on this machine: Yosys with read_slang,
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, Icarus Verilog,
KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and `signoff`, the sign-off
command, which is the only judge of sign-off. Only its verdict SIGNOFF PASS
counts as signed off.

## Use

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: function checks, flow through placement, early sign-off and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, databases under build/tfi/ |
| `make signoff` | the whole flow and `signoff run signoff/tfi.toml` with the project's own scripts |
