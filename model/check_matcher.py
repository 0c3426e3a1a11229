#!/usr/bin/env python3
# Matcher check against a brute-force search

import argparse
import os
import random
import sys
from itertools import permutations

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import toulonet_model as model


def reference_raw_cost(time_a, time_b, crossing, hypotheses, weight_z, weight_time):
    relative_a = model.rel(time_a, crossing)
    relative_b = model.rel(time_b, crossing)
    costs = []
    for number, (valid, z, time) in enumerate(hypotheses or []):
        if valid:
            distance_z = min(abs(relative_b - relative_a - z), 255)
            distance_time = min(abs(relative_a + relative_b - time), 255)
            costs.append((weight_z * distance_z + weight_time * distance_time, number))
    return min(costs) if costs else (8191, 0)


def brute_force(raw, valid_a, valid_b, unpaired):
    """Least cost over every partial matching: a pair costs its raw cost, an unpaired cluster U."""
    arm_a = [i for i in range(4) if valid_a[i]]
    arm_b = [j for j in range(4) if valid_b[j]]
    best = None

    def search(position, used, cost, pairs):
        nonlocal best
        if position == len(arm_a):
            total = cost + unpaired * (len(arm_a) + len(arm_b) - 2 * pairs)
            best = total if best is None else min(best, total)
            return
        i = arm_a[position]
        search(position + 1, used, cost, pairs)
        for j in arm_b:
            if j not in used:
                search(position + 1, used | {j}, cost + raw[i][j], pairs + 1)

    search(0, frozenset(), 0, 0)
    return best


def check_assignment(result, raw, valid_a, valid_b, unpaired):
    problems = []
    best = brute_force(raw, valid_a, valid_b, unpaired)
    if result["least"] != best:
        problems.append(f"least cost {result['least']}, brute force {best}")

    # check the tie order over the pairings in lexicographic order
    limit = 2 * unpaired
    totals = []
    for pairing in permutations(range(4)):
        total = 0
        for i, j in enumerate(pairing):
            if valid_a[i] and valid_b[j]:
                total += min(raw[i][j], limit)
            elif valid_a[i] or valid_b[j]:
                total += unpaired
        totals.append(total)
    if result["number"] != totals.index(min(totals)):
        problems.append(f"pairing {result['number']}, expected {totals.index(min(totals))}")

    # check that the reported pairs give the least cost
    fields = result["fields"]
    if sum(field["cost"] for field in fields) != result["least"]:
        problems.append("pair field costs do not add up to the least cost")
    partners = [field["partner"] for field in fields]
    if sorted(partners) != [0, 1, 2, 3]:
        problems.append(f"partners {partners} are not a pairing")
    paired_cost = 0
    paired_b = set()
    for i, field in enumerate(fields):
        if field["valid"] != int(valid_a[i]):
            problems.append(f"cluster {i} valid bit")
        if field["paired"]:
            j = field["partner"]
            if not (valid_a[i] and valid_b[j]) or raw[i][j] >= limit:
                problems.append(f"cluster {i} paired with {j} against the rules")
            paired_cost += raw[i][j]
            paired_b.add(j)
    unpaired_count = sum(valid_a) + sum(valid_b) - 2 * len(paired_b)
    if paired_cost + unpaired * unpaired_count != best:
        problems.append(f"reported pairs cost {paired_cost + unpaired * unpaired_count}, brute force {best}")
    return problems


def random_case(generator):
    crossing = generator.randrange(4096)
    grid = generator.choice((1, 1, 25, 100))
    valid_a = [False] * 4
    valid_b = [False] * 4
    if generator.random() < 0.8:
        for k in range(generator.randint(0, 4)):
            valid_a[k] = True
        for k in range(generator.randint(0, 4)):
            valid_b[k] = True
    else:
        valid_a = [generator.random() < 0.6 for _ in range(4)]
        valid_b = [generator.random() < 0.6 for _ in range(4)]

    def time_of():
        relative = generator.randrange(-1023, 8192) // grid * grid
        return (model.base(crossing) + relative) & model.TIME_MASK

    times_a = [time_of() if valid else None for valid in valid_a]
    times_b = [time_of() if valid else None for valid in valid_b]

    hypotheses = None
    if generator.random() < 0.9:
        hypotheses = []
        for _ in range(8):
            valid = int(generator.random() < 0.6)
            pairs = [(a, b) for a in times_a if a is not None for b in times_b if b is not None]
            if pairs and generator.random() < 0.7:
                a, b = generator.choice(pairs)
                relative_a = model.rel(a, crossing)
                relative_b = model.rel(b, crossing)
                spread = generator.choice((0, 2, 30, 300))
                z = max(-8192, min(8191, relative_b - relative_a + generator.randint(-spread, spread)))
                time = max(-16384, min(16383, relative_a + relative_b + generator.randint(-spread, spread)))
            else:
                z = generator.randrange(-8192, 8192)
                time = generator.randrange(-16384, 16384)
            hypotheses.append((valid, z, time))
    weight_z = generator.randrange(16)
    weight_time = generator.randrange(16)
    unpaired = generator.choice((0, 1, 5, 10, 40, 200, 1000, 4095, generator.randrange(4096)))
    return crossing, times_a, times_b, hypotheses, weight_z, weight_time, unpaired


def review_cases(cap):
    """The case of a partial matching that no full pairing reaches: least cost 23 with two unpaired."""
    results = []

    # check the cost matrix form
    raw = [[40 + 4 * i + j for j in range(4)] for i in range(4)]
    for k in range(3):
        raw[k][k] = 1
    valid = [True] * 4
    result = model.assign(raw, valid, valid, 10, cap)
    problems = check_assignment(result, raw, valid, valid, 10)
    if result["least"] != 23 or sum(field["paired"] for field in result["fields"]) != 3:
        problems.append(f"review matrix: least {result['least']}, expected 23 with two unpaired")
    results.append(("review case, cost matrix", problems))

    # check the same case from cluster times and hypotheses
    crossing = 268
    times_a = [model.base(crossing) + value for value in (1000, 3000, 5000, 7000)]
    times_b = [model.base(crossing) + value for value in (200, 1500, 3400, 5800)]
    hypotheses = [(1, 501, 2500), (1, 401, 6400), (1, 801, 10800)] + [(0, 0, 0)] * 5
    result = model.match(times_a, times_b, crossing, hypotheses, 1, 1, 10, cap)
    problems = check_assignment(result, result["raw"], valid, valid, 10)
    if result["least"] != 23 or sum(field["paired"] for field in result["fields"]) != 3:
        problems.append(f"review clusters: least {result['least']}, expected 23 with two unpaired")
    results.append(("review case, clusters and hypotheses", problems))
    return results


def main():
    parser = argparse.ArgumentParser(
        description="Check the model's matcher against a brute-force search over all partial matchings.")
    parser.add_argument("--cases", type=int, default=3000, help="random cases (default 3000)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (default 1)")
    parser.add_argument("--no-cap", action="store_true",
                        help="run the model's matcher without the cap at 2U; this exists only to show that "
                             "the check fails on a wrong matcher")
    arguments = parser.parse_args()
    cap = not arguments.no_cap
    if not cap:
        print("running the matcher without the cap at 2U: this run must fail")

    passed = failed = 0
    for name, problems in review_cases(cap):
        if problems:
            failed += 1
            print(f"FAIL {name}: {'; '.join(problems)}")
        else:
            passed += 1
            print(f"pass {name}")

    generator = random.Random(arguments.seed)
    shown = 0
    for number in range(1, arguments.cases + 1):
        crossing, times_a, times_b, hypotheses, weight_z, weight_time, unpaired = random_case(generator)
        result = model.match(times_a, times_b, crossing, hypotheses, weight_z, weight_time, unpaired, cap)
        valid_a = [time is not None for time in times_a]
        valid_b = [time is not None for time in times_b]
        problems = []
        for i in range(4):
            for j in range(4):
                if valid_a[i] and valid_b[j]:
                    expected = reference_raw_cost(times_a[i], times_b[j], crossing, hypotheses, weight_z, weight_time)
                    if (result["raw"][i][j], result["chosen"][i][j]) != expected:
                        problems.append(f"raw cost of ({i}, {j})")
        problems += check_assignment(result, result["raw"], valid_a, valid_b, unpaired)
        if problems:
            failed += 1
            if shown < 5:
                shown += 1
                print(f"FAIL random case {number} (crossing {crossing}, U {unpaired}, weights {weight_z} "
                      f"{weight_time}): {'; '.join(problems)}")
        else:
            passed += 1
        if number % 500 == 0:
            print(f"random cases: {number} of {arguments.cases}, {failed} failed so far", flush=True)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
