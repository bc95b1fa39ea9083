"""Cycle model of the bank arbiter and lane stalls, reporting rays per lane per cycle."""

import argparse
from collections import deque

import numpy as np

import tpr_model
import workload

RESULT_DEPTH = 8                # result FIFO entries per lane, rays in flight included
RESULT_LATENCY = 6              # cycles from grant to the result FIFO


def collide(row0, row1):
    return (row1 - row0) % 4 != 2


def simulate(rows, depth=RESULT_DEPTH, latency=RESULT_LATENCY):
    """Issue the rays of each lane, given by their row indices, and count the cycles."""
    lanes = len(rows)
    issued = [0] * lanes
    in_flight = [deque() for _ in range(lanes)]
    waiting = [0] * lanes
    priority = 0
    cycle = 0
    first_grant = None
    last_grant = 0
    collisions = 0
    pairs = 0
    total = sum(len(lane_rows) for lane_rows in rows)

    while sum(issued) < total:

        # credit from the state at the start of the cycle
        ready = [issued[l] < len(rows[l]) and len(in_flight[l]) + waiting[l] < depth for l in range(lanes)]

        # arbitration
        grant = list(ready)
        if lanes == 2 and all(ready):
            pairs += 1
            if collide(rows[0][issued[0]], rows[1][issued[1]]):
                collisions += 1
                grant[1 - priority] = False
                priority = 1 - priority
        for l in range(lanes):
            if grant[l]:
                in_flight[l].append(cycle + latency)
                issued[l] += 1
                if first_grant is None:
                    first_grant = cycle
                last_grant = cycle

        # results and packer
        for l in range(lanes):
            while in_flight[l] and in_flight[l][0] <= cycle:
                in_flight[l].popleft()
                waiting[l] += 1
        if all(waiting):
            for l in range(lanes):
                waiting[l] -= 1

        cycle += 1

    cycles = last_grant - first_grant + 1
    return {
        "cycles": cycles,
        "rays_per_lane": total / lanes,
        "rate": total / lanes / cycles,
        "collision_free": 1 - collisions / pairs if pairs else 1.0,
    }


def helical_rows(coefs):
    chans = workload.helical_channels()
    return tpr_model.lane_rows(coefs, chans, workload.PLANES, workload.TILES, 2)


def peak_rows():
    return tpr_model.lane_rows(workload.peak_planes(), workload.peak_channels(),
                               workload.PEAK_PLANES, workload.PEAK_TILES, 2)


def helical_rows_lanes1():
    return tpr_model.lane_rows(workload.helical_planes(), workload.helical_channels(), workload.PLANES,
                               workload.TILES, 1)


def peak_1l_rows():
    return tpr_model.lane_rows(workload.peak_1l_planes(), workload.peak_1l_channels(),
                               workload.PEAK_1L_PLANES, workload.PEAK_1L_TILES, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--depth", type=int, default=RESULT_DEPTH)
    parser.add_argument("--latency", type=int, default=RESULT_LATENCY)
    parser.add_argument("--shuffles", type=int, default=16)
    options = parser.parse_args()

    def report(name, result):
        print(f"{name:34s} {result['rate']:.3f} rays per lane per cycle, "
              f"{result['cycles']} cycles for {result['rays_per_lane']:.0f} rays per lane, "
              f"collision-free cycles {result['collision_free']:.3f}")

    run = lambda rows: simulate(rows, options.depth, options.latency)
    print(f"result FIFO depth {options.depth}, grant to result {options.latency} cycles")
    report("helical, numbering rule", run(helical_rows(workload.helical_planes())))
    report("helical, centre then tilt order", run(helical_rows(workload.helical_planes(workload.natural_plane))))
    rates = [run(helical_rows(workload.shuffled_planes(seed)))["rate"] for seed in range(options.shuffles)]
    print(f"{'helical, random order':34s} {np.mean(rates):.3f} rays per lane per cycle, "
          f"mean of {len(rates)} orders, {min(rates):.3f} to {max(rates):.3f}")
    report("peak", run(peak_rows()))
    report("helical, one lane", run(helical_rows_lanes1()))
    report("peak of the one-lane derivative", run(peak_1l_rows()))


if __name__ == "__main__":
    main()
