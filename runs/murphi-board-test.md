# Murphi run: board test ownership of an SRAM bank

Model `formal/murphi/board_test.m`, run by `make model` after the frame store
and limp-home models (rumur 2025.02.02, C output compiled with
`gcc -O2 -mcx16`, two threads). It was committed before the board test
changes of the frame store, but that RTL was written at the same time from the
same entry rules, not from this model's results, and was compared with the
rules listed below afterwards.

The model has the supervisor's start and stop commands (with and without the
key and a bank), its limp-home valid flags and a cluster limp-home load of one
word through a loader FIFO of one word, the bt_run level crossing into the
SRAM clock, the show level of the HUD crossing the other way, the test engine
of bank A, the frame stores of both panels with their last good frames,
latches and committed-since-power-up bits, the bank controller with one burst
at a time (slice write or fetch), its registered copy of the cluster latch,
the output frame boundaries of both panels, and at most two domain resets
(codec, SRAM or control, in any mix and at any point). Every crossing is a
delayed copy that may lag by any number of steps, and each panel's boundary
may come at any time.

Sizes: one slice line a frame in the cluster stream, two buffers a panel with
one line each, two limp-home buffers a panel with one word each. The HUD
writes and commits a frame in one step while no test is entering or running,
and starts with a valid limp-home frame, so the clearing of both panels'
show state is checked against a frame that is really shown. A march write
overwrites every normal and limp-home buffer of the bank.

## Result

```
frame_store: pass, 1834772 states, 10046888 rules fired, 23 s
limp_home: pass, 186670 states, 1219591 rules fired, 1 s
board_test: pass, 2728018 states, 33491503 rules fired, 61 s
```

With two lines a cluster frame (`CLUSTER_LINES` 2, run by hand) the model
also passes, with 6402909 states in 157 s. `make model` keeps one line for
margin under the five-minute limit, because the second line only adds the
drop of a later line that finds no open frame, which the frame store model
already checks.

The model checks that:

- no burst (slice write, fetch or loader word) uses the bank while the test
  owns it, and no march write comes while a latch of either panel holds a
  buffer;
- no frame is open while a test is entering or running, and no frame whose
  lines were taken before or during a test is committed;
- the last good, latched and valid limp-home buffers are whole, so no march
  word is shown or committed;
- from every state a test can reach its end, and both panels can commit a
  frame again (liveness). Deadlock is checked.

| Mutant (`formal/murphi/board_test_mutants.txt`) | Broken rule | Result |
| --- | --- | --- |
| handover-before-boundary | the engine gets the bank without both boundaries | fail, 2860 states: "march write into a latched buffer" |
| retire-not-awaited | the engine gets the bank with a burst on it | fail, 2137 states: invariant "bank owned by the test alone" |
| open-frame-kept | the entry leaves the open frame open | fail, 50 states: invariant "no frame open during a test" |
| last-good-kept | the entry keeps the last good frames | fail, 7036 states: "march write into a latched buffer" |
| show-level-kept | the latch follows the old show level after the start | fail, 9880 states: "march write into a latched buffer" |
| valid-kept-at-start | the start keeps the limp-home valid flags | fail, 3126 states: invariant "valid limp-home buffer whole" |
| load-survives-start | a running load goes on after the start | fail, 50158 states: invariant "valid limp-home buffer whole" |
| load-start-during-test | a load may start while bt_run is high | fail, 31856 states: invariant "valid limp-home buffer whole" |
| loader-during-test | loader words are written while the test runs | fail, 2764 states: "loader word while the test owns the bank" |
| fetch-on-bus | a fetch uses the bus while the test owns the bank | fail, 42603 states: invariant "bank owned by the test alone" |
| store-takes-during-test | the store opens frames during a test | fail, 48 states: invariant "no frame open during a test" |

Copies of open-frame-kept and store-takes-during-test without the invariant
"no frame open during a test", run by hand, fail further on. The first
(2128 states: "commit of a frame written before or during a test") takes line
0 of a frame, lets the engine see the start, retires the line, ends the test
with a control reset and then takes a good verdict, which commits the frame.
The second fails at 2747 states with a write burst beside the march.

An SRAM reset that leaves the engine in its state passes (2728018 states), so
it is not in the table. The reset also clears the bt_run synchronizer and the
supervisor drops bt_run, and the engine stops on the low level. A control
reset that leaves the engine passes for the same reason (2885970 states). The
engine is still reset
by both, because its state and the bank controller's burst state must agree.

## Counterexamples found while the model was written

| Case | Directed test |
| --- | --- |
| 1 | board test bench: stop in the first control clocks after a start, then a limp-home load and its commit |
| 2 | board test bench: start while the HUD shows its limp-home frame and the show level has not crossed |

1. With the start taken by the engine one step after its synchronizer, the
   supervisor stopped the test, started a limp-home load, wrote it and
   committed it before the engine saw the rise. The engine then entered,
   took the bank and overwrote the new valid limp-home buffer. Fix: the
   entry is made in the clock in which the synchronized bt_run is first seen
   high, and the load gate reads the engine's state (entering or running),
   so a load written after a stop waits in its FIFO until the engine has
   seen the stop.
2. The supervisor clears its valid flags at the start, but the HUD's show
   level was still set in the SRAM clock when the engine entered, so the
   boundary of the entry latched the limp-home buffer and the march wrote
   into it. Fix: the entry sets a block per panel when the show level seen
   by the frame store is set, and the latch ignores the show level while the
   block is set. The block clears when the synchronized show level is low.

## Rules for the frame store RTL

- The entry is one clock: the state becomes entering, both last good frames
  are cleared, the open frame of each panel is closed without a commit, and
  the show-level block of each panel is set when its synchronized show level
  is set.
- From the entry until the test ends, every take of either panel is answered
  as not stored: a line is popped and dropped, a marker is ignored, and no
  frame opens. A commit therefore always belongs to a frame whose line 0 was
  taken after the test ended. The encoders' own drop of lines is not relied
  on.
- The engine gets the bank when the frame store has seen the latch request
  of both panels since the entry and the bank has no slice write, fetch or
  loader burst in progress. Records that wait in a write FIFO are dropped at
  their take, and waiting loader words are written after the test.
- While the engine owns the bank, a fetch is answered as a failed line
  without the bus, whatever the bank's copy of the latch says, because that
  copy is registered behind the frame store.
- The loader job is not picked while the test is entering or running.
- The stop is the synchronized bt_run being low while entering or running,
  not a falling edge alone. The engine goes to idle from done only when
  bt_run is low.
- The supervisor clears its valid flags and fails a running load at an
  accepted start, refuses a limp-home start while its bt_run is high, drops
  bt_run when the bank reports done, and accepts a start only when bt_run is
  low and the bank reports idle.

The committed-since-power-up bits are not touched by a test. After a test a
reloaded limp-home frame is therefore shown only when no frame has been
committed since the last control reset.

## Not checked

The second bank and a test of both banks (the frame store gate is common to
both, and each engine waits only for its own bank), the HUD's slice writes
and verdicts (its frames commit in one step), the cluster's limp-home show
level (its buffers are never latched, so the settle of the free report is
left to the limp-home model), more than one load, more than two resets, more
than one line a cluster frame in `make model`, receiver and output domain
resets, and the cause bits of a refused command. The supervisor reads the
engine's state directly, so the status crossing and its stale values are not
modelled, nor are the stopped state and the results. The march is one write
step that overwrites the whole bank. The model has no time. The liveness
property is that a test can reach its end from every state, which a path
with a stop and a new start also satisfies. A check that a test left alone
always ends doubled the state count and was dropped.
