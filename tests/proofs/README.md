# Mutant equivalence proofs

These proofs decide whether a surviving sign-off mutant changes anything at the block's ports. Each
one builds a gold copy from the RTL and a mutant copy from the RTL with one edit applied at run time
(`MUTANTS` in `prove.py`), joins them in a miter and runs ABC on the AIGER model. Both copies start
from one arbitrary power-up state, shared flop by flop, and the miter holds reset in the first cycle.

Run them from the top of the checkout:

    tests/proofs/run.sh                      # the four survivors
    tests/proofs/run.sh rl_enable_low        # a control that the testbench catches

Scratch output goes to `build/proofs`, or to `PROOF_BUILD`. `PROOF_LIMIT` gives the seconds of one
proof (1700 by default), which its stages share, and `run.sh` stops every proof after that limit plus
100 seconds. Each proof prints one PASS or FAIL line. A counterexample and an undecided result are
both FAIL, and `run.sh` then exits non-zero.

## Picker

Survivor 27 of the default draw holds rise1 at 1 in the select of `open_value_next`. The miter compares two free-standing
pickers at every output in every cycle, with all picker inputs free, which covers every stream the RL
engine can send. pdr proves it in 9 seconds, after a bounded search of 120 seconds, because
`open_value_q` is only read while the plateau is open, and then every bin since its start has had
the same value.

## Result hop

Survivor 22 of the default draw drops `~announce` from `take_local`, so a local word could be taken
in the cycle that sends the reset word. The miter compares two free-standing result hops at every
output in every cycle, with all inputs free. The reset word is pending only in the first cycle
after a reset, when the credit count and the result FIFO are empty, so no local word waits then.
pdr proves it, after a bounded search of 120 seconds, although the skids and the FIFO hold over a
thousand data flops.

## RL clock region

Survivors 29 (state[2] stuck at 1 in `state != IDLE`) and 15 of the seed 1 draw (`u_gate_rl.enable`
stuck at 1 at the ICG) both keep `rl_clk` running while the engine is idle. Only `u_rl`, `u_picker`
and the gate sit on `rl_clk`, and every SRAM wrapper runs on `clk`. The region is cut out of
`tench_rld` by `submod`, so that its ports are the block's own nets, and the SRAM read words and all
other inputs are shared by the two copies. The ICG is read as a register enable of ENA | SE, which is
exact because both come from `clk` flops or a port.

The miter compares the SRAM pins only where a wrapper takes them: chip enable in every cycle,
address and write enable with the chip enable, and write word with a write. The pin registers take
nothing else and a macro with its chip enable low keeps its contents. Every other output is compared
in every cycle.

The proof runs in stages, and each stage's result is used by the ones after it.

| Stage | Engine | Claim |
| --- | --- | --- |
| timing_gold, timing_mutant | BDD reachability | every estimate write comes 25 RL clock edges after its read, and reads are never back to back |
| fifo_shadow, fifo_age, fifo_pass | pdr, pdr, BDD reachability | under that timing, `tench_rl_pass` measures 25 for every write, whichever slot it pops |
| lemmas | BDD reachability | on the gold copy, nothing is in flight in IDLE, RESERVE, PACKET and FINISH, and no pipeline flag is set before the gate has been open long enough to fill the stages ahead of it |
| idle | bounded search, then pdr | under those lemmas, the gold copy's corrected buffer release, packet write, point done, pass valid, picker done and picker insert are low in IDLE, and an insert comes at least 30 RL clock edges after the gate opened |
| miter | bounded search, then k-induction | no port differs, in traces that keep to the lemmas |

The pass counter's time stamp runs on in the mutant while the gold copy is stopped, so the two
copies hold different absolute times. The miter therefore puts the constant 25 in place of
`pass_length` in both copies, which the fifo stages justify, since `pass_length` is only read when
`pass_valid` is set.

The idle stage leaves the gold picker's comparison flops (rise, fall and above) free, which keeps
the datapath out of its model and allows more behaviour than the picker has.

The final stage adds two aids that do not weaken it. Every flop pair must match once the gold clock
has run for the flop's depth in the pipeline, and flops in loops and the control flags in `FLAGS`
of `prove.py` must match in every cycle. This is asserted as a second output. Products are free
values, with the mutant's product equal to the gold one when the operands are equal, which allows
more behaviour than the multipliers have.

With the two lemma stages, this strengthening is inductive. While the gold clock is stopped the
engine is in IDLE, and the mutant clocks it there. Its held registers keep their values, because
every enable is a flag that the lemmas hold low, and its flags stay low, because each is computed
from low flags. The pipeline registers do change, but nothing reads them before the gold clock has
run for their depth again, which the early lemmas give. ABC's `ind` therefore proves the step case
over two frames, and a bounded search over two frames from reset gives the base case. A
counterexample is only reported from the bounded search on the plain miter, since a failure on the
strengthened miter can come from the free products.

## Results

The draws are those of the RTL with the reset repairs (commit cd8ebc9), where the default draw
numbers the picker survivor 27 and the RL one 29 (28 and 30 on earlier RTL). On that RTL one command,
`tests/proofs/run.sh picker_rise1_high rl_state2_high rl_gate_enable_high rl_enable_low
picker_rise1_low` with the default limit, gave the verdicts below in 838 s (exit 1, from the two
controls). The two result hop mutants were run alone on the RTL with the AXI ready gate (commit
869c161), whose result hop is that of cd8ebc9, with `PROOF_LIMIT=600`. The times of the earlier RTL
(commit cf0b162) are in parentheses:

| Mutant | Verdict | Time | Engines |
| --- | --- | --- | --- |
| picker_rise1_high (survivor 27) | proved | 128 s (129) | bounded search (12 frames), pdr |
| rl_state2_high (survivor 29) | proved | 295 s (395) | BDD reachability, pdr, bounded search (27 frames), k-induction |
| rl_gate_enable_high (seed 1 survivor 15) | proved | 308 s (374) | BDD reachability, pdr, bounded search (27 frames), k-induction |
| res_tx_announce_local (survivor 22) | proved | 445 s | bounded search (14 frames), pdr |
| picker_rise1_low (control) | counterexample in frame 5 at `echo_value` | 1 s (2) | bounded search |
| rl_enable_low (control) | counterexample in frame 2 at `pkt_reserve` and `rl_idle` | 106 s (178) | bounded search |
| res_tx_no_announce (control) | counterexample in frame 1 at `idle` | 1 s | bounded search |

On both RL survivors the lemma stage took 32 to 35 seconds with BDD reachability and the idle stage
1 second with pdr (an invariant of 14 clauses). The miter stage took about 260 seconds, of which the
bounded search on the plain miter used 120 seconds (27 frames, no difference), the base case
8 seconds and the step case 80 to 90 seconds on the strengthened miter (6,333 latches, 94,378 AND
nodes).

Two changes were run once on survivor 30 of the earlier RTL to show that a wrong claim fails, and neither is kept. A
false idle lemma (that the gate is never open in IDLE) gave a counterexample in the idle stage in
frame 1. Adding `u_rl.corr_addr` to `FLAGS`, which the mutant clears in IDLE after reset while the
gold copy keeps it, left the step case undecided.

Before the idle stage and `FLAGS`, the flags only had to match once the gold clock had run for their
depth, so the strengthening was not inductive, and pdr on the miter stage stayed undecided at
frame 2 within the default limit and at frame 12 within 13,000 seconds (run records, "Survivor
proofs").

## Limits

The bounded search looks at most 40 cycles deep and stops after 120 seconds. A deeper difference
in the picker is only found by a pdr run that completes, and one in the RL region leaves the miter
stage undecided. The quiet, early and idle lemmas and the list of flags are written by hand from
the RL controller's schedule, and a wrong one shows as a failed or undecided stage, never as a
pass. The picker proof treats the picker's inputs as free, which is stronger than the block needs.
All proofs start from reset, which the interface specification requires before operation.
