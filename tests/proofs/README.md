# Mutant equivalence proofs

These proofs decide whether a surviving sign-off mutant changes anything at the block's ports. Each
one builds a gold copy from the RTL and a mutant copy from the RTL with one edit applied at run time
(`MUTANTS` in `prove.py`), joins them in a miter and runs ABC on the AIGER model. Both copies start
from one arbitrary power-up state, shared flop by flop, and the miter holds reset in the first cycle.

Run them from the top of the checkout:

    tests/proofs/run.sh                      # the three survivors
    tests/proofs/run.sh rl_enable_low        # a control that the testbench catches

Scratch output goes to `build/proofs`, or to `PROOF_BUILD`. `PROOF_LIMIT` gives the seconds of one
proof (1700 by default), which its stages share, and `run.sh` stops every proof after that limit plus
100 seconds. Each proof prints one PASS or FAIL line. A counterexample and an undecided result are
both FAIL, and `run.sh` then exits non-zero.

## Picker

Survivor 28 holds rise1 at 1 in the select of `open_value_next`. The miter compares two free-standing
pickers at every output in every cycle, with all picker inputs free, which covers every stream the RL
engine can send. pdr proves it in 9 seconds, after a bounded search of 120 seconds, because
`open_value_q` is only read while the plateau is open, and then every bin since its start has had
the same value.

## RL clock region

Survivors 30 (state[2] stuck at 1 in `state != IDLE`) and 15 of the seed 1 draw (`u_gate_rl.enable`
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
| miter | bounded search, then pdr | no port differs, in traces that keep to the lemmas |

The pass counter's time stamp runs on in the mutant while the gold copy is stopped, so the two
copies hold different absolute times. The miter therefore puts the constant 25 in place of
`pass_length` in both copies, which the fifo stages justify, since `pass_length` is only read when
`pass_valid` is set.

The final stage adds two aids that do not weaken it. Every flop pair must match once the gold clock
has run for the flop's depth in the pipeline (flops in loops must always match), which is asserted
as a second output. Products are free values, with the mutant's product equal to the gold one when
the operands are equal, which allows more behaviour than the multipliers have. A counterexample is
only reported from the bounded search on the plain miter.

## Results

From `run.sh` with the default limit, on the RTL of release 1.0 (run records, "Survivor proofs"):

| Mutant | Verdict | Time | Engines |
| --- | --- | --- | --- |
| picker_rise1_high (survivor 28) | proved | 131 s | bounded search (12 frames), pdr |
| rl_state2_high (survivor 30) | undecided, pdr at its limit in frame 2 of the miter stage | 1669 s | BDD reachability, pdr, bounded search (23 frames) |
| rl_gate_enable_high (seed 1 survivor 15) | undecided, pdr at its limit in frame 2 of the miter stage | 1669 s | BDD reachability, pdr, bounded search (23 frames) |
| picker_rise1_low (control) | counterexample in frame 5 at `echo_value` | 2 s | bounded search |
| rl_enable_low (control) | counterexample in frame 2 at `pkt_reserve` and `rl_idle` | 179 s | bounded search |

Every lemma stage proved on both RL survivors, in 30 to 40 seconds each with BDD reachability and a
few seconds with pdr. The bounded search on the plain miter reached 23 frames without a difference,
and pdr on the strengthened miter (6,332 latches, 94,372 AND nodes) did not finish within the limit,
so these two survivors stay open.

## Limits

The bounded search looks at most 40 cycles deep and stops after 120 seconds, so a difference that
needs a longer trace is only found by a pdr run that completes. The quiet and early lemmas are
written by hand from the RL controller's schedule, and a wrong one shows as a failed lemma stage,
never as a pass. The picker proof treats the picker's inputs as free, which is stronger
than the block needs. All proofs start from reset, which the interface specification requires
before operation.
