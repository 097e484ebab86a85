#!/usr/bin/env python3
"""Cycle model of the rss acceptance path, bank queues and hold pool reserve."""

import argparse
import multiprocessing
import random
import sys
from collections import deque

BANKS = 16
BUCKETS = 2048
BANK_RESERVE = 4
BANK_QUEUE_DEPTH = 18
RETIRE_FIFO_DEPTH = 16
HOLD_ENTRIES = 256


class ModelError(Exception):
    pass


def bank_of(bucket):
    return (bucket >> 1) & 15


def word_of(bucket):
    return bucket >> 5


def bank_run(depth, cycles, seed, retire_latency, xbar_latency, reserve, warmup=1000):
    rng = random.Random(seed)
    getbits = rng.getrandbits

    free = [depth] * BANKS
    queue = [deque() for _ in range(BANKS)]
    waiting = [dict() for _ in range(BANKS)]
    busy = set()

    # lane pipeline: A, then T Q D in pipe, X O in to_qm
    stage_a = None
    pipe = deque([None] * 3, maxlen=3)
    to_qm = deque([None] * 2)
    xbar = deque([[] for _ in range(xbar_latency)])

    # queue manager and retire link
    qm_pending = [deque(), deque()]
    qm_credit = [RETIRE_FIFO_DEPTH, RETIRE_FIFO_DEPTH]
    credit_return = deque([[0, 0], [0, 0]])
    retire_in = deque([[None, None]])
    retire_fifo = [deque(), deque()]

    ready = False
    stall = 0
    accepted = 0
    retire_hold = 0
    max_outstanding = 0
    max_retire_fifo = 0
    max_qm_backlog = 0
    max_queue = 0

    for cycle in range(cycles + warmup):
        measuring = cycle >= warmup
        arrivals = xbar.popleft()
        entering = []
        xbar.append(entering)
        returns = []

        # bank service, one entry per bank
        for bank in list(busy):
            word = queue[bank].popleft()
            count = waiting[bank][word] - 1
            if count:
                waiting[bank][word] = count
            else:
                del waiting[bank][word]
            returns.append(bank)
            if not queue[bank]:
                busy.discard(bank)

        # arrivals merge only into entries written in earlier cycles
        appended = []
        for bucket in arrivals:
            bank = bank_of(bucket)
            word = word_of(bucket)
            if word in waiting[bank]:
                returns.append(bank)
            else:
                appended.append((bank, word))
        for bank, word in appended:
            queue[bank].append(word)
            waiting[bank][word] = waiting[bank].get(word, 0) + 1
            busy.add(bank)
            if len(queue[bank]) > depth:
                raise ModelError(f"bank {bank} queue overflow at cycle {cycle}")
            if len(queue[bank]) > max_queue:
                max_queue = len(queue[bank])

        # D drives the crossbar, A takes its bank credits
        stage_d = pipe[0]
        if stage_d is not None:
            entering.extend(stage_d)
        if stage_a is not None:
            for bucket in stage_a:
                free[bank_of(bucket)] -= 1

        # retire FIFO heads, lane 0 first, never into the reserve
        popped = [0, 0]
        for lane in (0, 1):
            fifo = retire_fifo[lane]
            if fifo:
                bank = bank_of(fifo[0])
                if free[bank] > reserve:
                    entering.append(fifo.popleft())
                    free[bank] -= 1
                    popped[lane] = 1
                elif measuring:
                    retire_hold += 1

        lowest = min(free)
        if lowest < 0:
            raise ModelError(f"bank credit below zero at cycle {cycle}")
        if measuring and depth - lowest > max_outstanding:
            max_outstanding = depth - lowest

        # registered parse_ready; returns of this cycle count from the next one
        next_ready = lowest >= reserve
        for bank in returns:
            free[bank] += 1

        # queue manager retires after a fixed latency, within its retire credits
        returned = credit_return.popleft()
        credit_return.append(popped)
        sent = [None, None]
        for lane in (0, 1):
            qm_credit[lane] += returned[lane]
            pending = qm_pending[lane]
            if pending and pending[0][0] <= cycle and qm_credit[lane]:
                sent[lane] = pending.popleft()[1]
                qm_credit[lane] -= 1
            if len(pending) > max_qm_backlog:
                max_qm_backlog = len(pending)
        arrived = retire_in.popleft()
        retire_in.append(sent)
        for lane in (0, 1):
            if arrived[lane] is not None:
                fifo = retire_fifo[lane]
                fifo.append(arrived[lane])
                if len(fifo) > RETIRE_FIFO_DEPTH:
                    raise ModelError(f"retire FIFO {lane} overflow at cycle {cycle}")
                if len(fifo) > max_retire_fifo:
                    max_retire_fifo = len(fifo)

        output = to_qm.popleft()
        if output is not None:
            due = cycle + retire_latency
            qm_pending[0].append((due, output[0]))
            qm_pending[1].append((due, output[1]))

        if ready:
            new_pair = (getbits(11), getbits(11))
            if measuring:
                accepted += 2
        else:
            new_pair = None
            if measuring:
                stall += 1

        to_qm.append(pipe[0])
        pipe.append(stage_a)
        stage_a = new_pair
        ready = next_ready

    return {
        "depth": depth,
        "stall": stall / cycles,
        "stall_cycles": stall,
        "rate": accepted / cycles,
        "max_outstanding": max_outstanding,
        "max_queue": max_queue,
        "retire_hold": retire_hold / cycles,
        "max_retire_fifo": max_retire_fifo,
        "max_qm_backlog": max_qm_backlog,
    }


# hold pool: one lane pair and one slot, bank and dispatch credits always available

IDLE, DRAIN, REPLAY, ABORT_REPLAY = range(4)


def hold_run(reserve, cycles, seed, hot_share, drain_cycles, gap, odd=False):
    rng = random.Random(seed)
    hot = 0

    ready = False
    stage_a = stage_t = stage_q = None
    pool_free = HOLD_ENTRIES

    state = IDLE
    idle_until = 16
    listed = deque()
    activated = 0
    flip_request = None
    flip_step = 0
    flip_done = None
    last_read = None
    bubble = False

    stall = {"bubble": 0, "flip": 0, "replay": 0, "reserve": 0}
    min_free = HOLD_ENTRIES
    max_used = 0
    moves = aborts = parks = 0
    bubble_cause = flip_cause = reserve_cause = False

    def draw():
        if rng.random() < hot_share:
            return hot
        return rng.randrange(BUCKETS)

    for cycle in range(cycles):
        # programming port grants the next move
        if state == IDLE and cycle >= idle_until:
            state = DRAIN
            activated = cycle
            flip_request = flip_done = last_read = None
            flip_step = 0
            bubble = True

        # zero report before the parks of the same cycle, so the flip wins a tie
        if state == DRAIN and flip_request is None and cycle - activated >= drain_cycles:
            flip_request = cycle

        # stage Q parks and reserves its entry; replays never park
        if stage_q is not None and state != IDLE:
            for item in stage_q:
                if item != hot:
                    continue
                pool_free -= 1
                parks += 1
                listed.append(cycle + 2)
                if state == DRAIN and flip_request is None and pool_free < reserve:
                    state = ABORT_REPLAY
                    aborts += 1
        min_free = min(min_free, pool_free)
        max_used = max(max_used, HOLD_ENTRIES - pool_free)
        if pool_free < 0:
            return {"overflow": cycle, "min_free": min_free}

        # flip: read then write, each in a cycle with T empty
        if state == DRAIN and flip_request is not None and stage_t is None:
            flip_step += 1
            if flip_step == 2:
                flip_done = cycle
                state = REPLAY

        # replay read, into T in the next cycle when A is empty
        injected = None
        if state in (REPLAY, ABORT_REPLAY) and stage_a is None and cycle != flip_done:
            take = 0
            while listed and take < 2 and listed[0] <= cycle:
                listed.popleft()
                take += 1
            if take:
                injected = (-1,) * take + (None,) * (2 - take)
                pool_free += take
                last_read = cycle

        # release (C1: nothing of the bucket at T)
        t_match = stage_t is not None and hot in stage_t
        replay_gone = last_read is None or cycle - last_read >= 3
        if state in (REPLAY, ABORT_REPLAY) and not listed and replay_gone and not t_match:
            if state == ABORT_REPLAY or cycle - flip_done >= 3:
                if state == REPLAY:
                    moves += 1
                state = IDLE
                idle_until = cycle + gap

        # registered parse_ready
        reserve_low = pool_free < reserve
        replay_wait = state in (REPLAY, ABORT_REPLAY) and (bool(listed) or injected is not None)
        flip_wait = state == DRAIN and flip_request is not None and cycle - flip_request < 2
        next_ready = not (reserve_low or replay_wait or flip_wait or bubble)

        if ready:
            new_pair = (draw(), draw())
            if odd and state != IDLE:
                new_pair = (new_pair[0], None)
                odd = False
        else:
            new_pair = None
            if bubble_cause:
                stall["bubble"] += 1
            elif flip_cause:
                stall["flip"] += 1
            elif reserve_cause:
                stall["reserve"] += 1
            else:
                stall["replay"] += 1
        bubble_cause, flip_cause, reserve_cause = bubble, flip_wait, reserve_low and not replay_wait
        bubble = False

        stage_q = stage_t
        stage_t = injected if injected is not None else stage_a
        stage_a = new_pair
        ready = next_ready

    return {
        "overflow": None,
        "min_free": min_free,
        "max_used": max_used,
        "moves": moves,
        "aborts": aborts,
        "parks": parks,
        "stall": stall,
    }


def hold_worst(reserve, flip_range):
    """All traffic on the moving bucket and the zero report at every cycle in flip_range."""
    lowest = HOLD_ENTRIES
    for flip_at in flip_range:
        for odd in (False, True):
            result = hold_run(reserve, flip_at + 600, 1, 1.0, flip_at, 10**9, odd)
            if result["overflow"] is not None:
                return result["min_free"], flip_at
            lowest = min(lowest, result["min_free"])
    return lowest, None


def main():
    parser = argparse.ArgumentParser(description="rss bank queue and hold reserve sizing")
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--retire-latency", type=int, default=64)
    parser.add_argument("--xbar-latency", type=int, default=3)
    parser.add_argument("--bank-reserve", type=int, default=BANK_RESERVE)
    parser.add_argument("--hold-reserve", type=int, default=8)
    parser.add_argument("--depths", default="8-20")
    args = parser.parse_args()

    first, last = (int(x) for x in args.depths.split("-"))
    depths = list(range(first, last + 1))
    jobs = [(depth, args.cycles, args.seed, args.retire_latency, args.xbar_latency,
             args.bank_reserve) for depth in depths]
    failed = False

    # bank queue depth
    print(f"bank queues: {args.cycles} cycles, seed {args.seed}, both lanes every cycle, "
          f"uniform buckets, retire latency {args.retire_latency}, "
          f"crossbar latency {args.xbar_latency}, reserve {args.bank_reserve}")
    print(f"{'depth':>5} {'stall':>10} {'desc/cycle':>10} {'max used':>8} {'max queue':>9} "
          f"{'retire held':>11} {'max retire FIFO':>15}")
    with multiprocessing.Pool(min(args.jobs, 4)) as pool:
        results = pool.map(bank_job_safe, jobs)
    chosen = None
    for depth, result in zip(depths, results):
        if isinstance(result, str):
            print(f"{depth:>5} FAIL {result}")
            failed = True
            continue
        print(f"{depth:>5} {result['stall']:>10.6f} {result['rate']:>10.6f} "
              f"{result['max_outstanding']:>8} {result['max_queue']:>9} "
              f"{result['retire_hold']:>11.6f} {result['max_retire_fifo']:>15}")
        if chosen is None and result["stall_cycles"] == 0:
            chosen = depth
    # Uniform traffic only gives a floor. Two line-rate flows in one bank need more credits than
    # this model asks for, and they set the depth of the RTL.
    if chosen is None:
        print("uniform traffic: no depth in the range ran without a stall")
    else:
        print(f"uniform traffic: {chosen} is the smallest depth with no stall")
    print(f"BANK_QUEUE_DEPTH = {BANK_QUEUE_DEPTH}, set by two line-rate flows in one bank (bench run test=credits)")

    # hold reserve, worst case
    print()
    print("hold reserve: every descriptor on the moving bucket, zero report 0..160 cycles after activation")
    for reserve in sorted({args.hold_reserve - 2, args.hold_reserve - 1, args.hold_reserve}):
        lowest, flip_at = hold_worst(reserve, range(0, 161))
        verdict = "overflow" if flip_at is not None else "ok"
        where = f" (zero report at {flip_at})" if flip_at is not None else ""
        print(f"  HOLD_RESERVE {reserve}: lowest free {lowest}, {verdict}{where}")
        if reserve == args.hold_reserve and flip_at is not None:
            failed = True

    # hold reserve, uniform buckets with back-to-back moves
    drain = args.retire_latency + 16
    result = hold_run(args.hold_reserve, args.cycles, args.seed, 0.0, drain, 16)
    if result["overflow"] is not None:
        print(f"hold pool overflow at cycle {result['overflow']}")
        failed = True
    else:
        stall = result["stall"]
        print(f"uniform buckets, one slot moving back to back (drain {drain} cycles), "
              f"HOLD_RESERVE {args.hold_reserve}, {args.cycles} cycles:")
        print(f"  moves {result['moves']}, aborts {result['aborts']}, parks {result['parks']}, "
              f"most entries used {result['max_used']}")
        print(f"  stall: reserve {stall['reserve'] / args.cycles:.6f}, "
              f"probe bubble {stall['bubble'] / args.cycles:.6f}, "
              f"flip {stall['flip'] / args.cycles:.6f}, replay {stall['replay'] / args.cycles:.6f}")

    return 1 if failed else 0


def bank_job_safe(job):
    try:
        return bank_run(*job)
    except ModelError as error:
        return str(error)


if __name__ == "__main__":
    sys.exit(main())
