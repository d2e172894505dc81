import argparse
import math
import re
import sys

from pdcch_model.polar_decoder import LANE_LLRS, info_mask, schedule, step_timing, walker_push_cycles
from pdcch_model.ratematch import info_positions, mother_length

PE_COUNTS = range(12, 33)
CRC_LENGTHS = range(36, 165)
CCE_BITS = 108
AGGREGATION_LEVELS = (1, 2, 4, 8)
SLOT_CANDIDATES = {512: 8, 256: 12, 128: 16}
CANDIDATE_BUDGET = 1500
SLOT_BUDGET = 32000
MARGIN = 0.05


# LANE GROUPS
# A step that reads or writes lane words costs per group of pe_count LLRs what it costs per
# 16-LLR word now. Arrays are taken as padded to whole groups, so the figures are the least
# that a lane word of pe_count LLRs can give.
def extra_cycles(pe_count, length, parent_size, child_size):
    groups = math.ceil(child_size / pe_count)
    if parent_size == length:
        return groups - child_size // LANE_LLRS
    if parent_size >= 64:
        return 3 * (groups - child_size // LANE_LLRS)
    if parent_size == 32:
        return 2 * (groups - 1)
    return 0


def decode_length(pe_count, length, crc_length, coded_bits):
    mask = info_mask(length, info_positions(length, crc_length, coded_bits))
    cycle = 1
    pop_cycles = []
    for position, size, side, parent_size, kind in schedule(length, mask):
        duration, copies = step_timing(length, parent_size, size, kind)
        extra = extra_cycles(pe_count, length, parent_size, size)
        pop_cycles.extend(cycle + offset + extra for offset in copies)
        cycle += duration + extra

    pushes = walker_push_cycles(crc_length, pop_cycles, 2)
    for index, pop in enumerate(sorted(pop_cycles)):
        if index >= len(pushes) or pushes[index] >= pop:
            raise RuntimeError(f"P = {pe_count}: interleaver walker late for decision {index} "
                               f"(N = {length}, K = {crc_length}, E = {coded_bits})")
    return cycle + 4


def worst_lengths(pe_count):
    worst = {}
    for crc_length in CRC_LENGTHS:
        for level in AGGREGATION_LEVELS:
            coded_bits = CCE_BITS * level
            if crc_length > coded_bits:
                continue
            length = mother_length(crc_length, coded_bits)
            cycles = decode_length(pe_count, length, crc_length, coded_bits)
            worst[length] = max(worst.get(length, 0), cycles)
    return worst


def worst_slot(worst):
    return sum(count * worst[length] for length, count in SLOT_CANDIDATES.items())


def pe_cells(units_path):
    counts = [int(count) for count in re.findall(r"^polar_pe(?:\$\d+)?\s+(\d+)\s", open(units_path).read(), re.M)]
    if not counts:
        raise RuntimeError(f"{units_path}: no polar_pe rows, synthesize with polar_pe kept as a unit")
    return sum(counts) / len(counts), len(counts)


def pe_count_argument(text):
    value = int(text)
    if value not in PE_COUNTS:
        raise argparse.ArgumentTypeError(f"P must be {PE_COUNTS.start} to {PE_COUNTS.stop - 1} "
                                         f"processing elements per path, not {value}")
    return value


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Decode lengths and cells against processing elements per path")
    parser.add_argument("pe_counts", nargs="*", type=pe_count_argument, default=[12, 14, 16])
    parser.add_argument("--units", help="unit cell counts with polar_pe kept as a unit")
    parser.add_argument("--cells", type=int, help="synthesized cells of the block at P = 16")
    options = parser.parse_args(arguments)
    if (options.units is None) != (options.cells is None):
        parser.error("--units and --cells go together")

    candidate_limit = round(CANDIDATE_BUDGET * (1 - MARGIN))
    slot_limit = round(SLOT_BUDGET * (1 - MARGIN))
    header = f"{'P':>3} {'N=512':>6} {'N=256':>6} {'N=128':>6} {'slot':>7} {'cand%':>6} {'slot%':>6} {'margin':>6}"
    per_pe = None
    if options.units:
        try:
            per_pe, instances = pe_cells(options.units)
        except (OSError, RuntimeError) as error:
            sys.exit(f"pe_schedule: {error}")
        print(f"polar_pe: {instances} instances, {per_pe:.1f} cells each")
        header += f" {'cells':>8} {'saved':>6}"
    print(header)

    for pe_count in options.pe_counts:
        try:
            worst = worst_lengths(pe_count)
        except RuntimeError as error:
            sys.exit(f"pe_schedule: {error}")
        slot = worst_slot(worst)
        holds = worst[512] <= candidate_limit and slot <= slot_limit
        line = (f"{pe_count:3d} {worst[512]:6d} {worst[256]:6d} {worst[128]:6d} {slot:7d}"
                f" {100 * (1 - worst[512] / CANDIDATE_BUDGET):6.1f} {100 * (1 - slot / SLOT_BUDGET):6.1f}"
                f" {'holds' if holds else 'misses':>6}")
        if per_pe is not None:
            saved = round((16 - pe_count) * 8 * per_pe)
            line += f" {options.cells - saved:8d} {saved:6d}"
        print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
