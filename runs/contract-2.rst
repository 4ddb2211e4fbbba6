Contract 2: slow carriers that reach 48 unclaimed samples together
==================================================================

A wave of slow carriers without a measured deadline used to reach 48 unclaimed
samples together, and the pick order then put them, as urgent carriers, ahead
of every deadline. Carriers at one sample in 9 whose deadlines fell due waited
behind the wave, and with the 64-cycle stall one of them dropped samples inside
the traffic contract. The scheduler now dates a carrier at its 48th unclaimed
sample from the 16 samples of its filling half and picks by deadline among
carriers that have one (commit 91bfda3, review row 83). This record holds the
model runs before and after, the bench evidence and the bound of the interface.

The case
--------

Carriers 0 to 3 send one sample every 9 cycles on cycles 9n + k, carriers 4 to
59 one every 144 cycles on slots 9k + 4 to 9k + 7 (k = 0 to 13, in order), all
from cycle 0, with ``out_ready`` low in cycles 2304w + 128 to 191. On the
register-level model with release 1.4's order (``rule="urgent"``) carrier 3
drops 3 samples with the stall at 128; over the stall swept every 8 cycles the
case drops 102 samples. With the new order it drops none, at a fill of 54.

``make contract`` at fa04cf1 (contract-2), 3 jobs, the new cases::

    4 at 1/9 and 56 at 1/144 in one wave            64   54     0  1920    0    96  holds
    4 at 1/9 and 56 at 1/144 on random slots        64   54     0  1920    0    96  holds
    3 at 1/9, 2 at 1/18, 59 at 1/162 in a wave      64   52     0  1864    0    96  holds
    random mixes: 1000 mixes of 1 to 64 carriers over 18432 cycles, 4000 runs, 0 with drops, worst fill 63
    contract: passed

The same three cases on release 1.4's order (``make contract-waves-broken``)::

    4 at 1/9 and 56 at 1/144 in one wave            64   64   102  1920    0    96  FAILS
    4 at 1/9 and 56 at 1/144 on random slots        64   64    88  1920    0    96  FAILS
    3 at 1/9, 2 at 1/18, 59 at 1/162 in a wave      64   64    16  1864    0    96  FAILS

Every older case holds as before. Three fills moved by one to three samples
(12 at 1/18 with 16 at 1/72: 59 to 56; 12 at 1/18 among 52 at 1/300: 49 to 50;
the pausing carrier at 1/18: 60 to 59). ``make trace-check`` passes on its four
bench runs, with the model's picks and reads equal to the RTL's in every cycle.

Before settling on dating at 48 samples, two other orders were tried on the
model. Putting every measured carrier before the slow ones, with urgency only
among the slow ones, held the waves but dropped 20,763 and 4,173 samples in the
pausing-carrier cases, whose fast carrier looks slow after its pause. Giving every slow half a deadline 127
ticks after it fills is the cap that review row 42 had already rejected.

Bench runs
----------

Three runs were added at each level: ``wave`` (the case above), ``scatter``
(the same rates on slots from the bench's own generator, stall at 448) and
``slowwave`` (3 at 1/9 on offsets 6, 7 and 3, 2 at 1/18 on 0 and 9, 59 at
1/162 on fixed slots, stall at 1,024 and then at 1,304). On the RTL of c52f476
each sets a drop flag at 6 and at 8 taps (``wave`` carrier 3, ``scatter``
carrier 37, ``slowwave`` carrier 2, each at window 4). ``slowwave`` with the
stall at 1,024 alone passes there: the model, whose stop is longer than the
RTL's, drops at that phase and the RTL does not, so the run also takes 1,304,
where the RTL drops. All three pass on the checkout at 6 taps, 8 taps and in
the grade.

Bound
-----

The interface's Worst-case fill section derives ``t_w``, the time by which a
wave of ``N`` slow carriers has started, from the measured carriers' bursts,
the stall and the picked burst, and the slack ``m`` to the wave's deadlines.
The table there was computed from that inequality alone (no simulation). In
the case above ``t_w`` is 3,625 cycles and the deadlines lie at 4,464, so the
wave adds nothing beyond the picked burst to carriers at 1/9 and 1/18, which
need ``31 I`` of 279 and 558 cycles against ``m`` = 839. The bound rests on
waves at the contract's limits and is not a proof over every input.
