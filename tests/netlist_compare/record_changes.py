import sys

reflectivity_mask = 0xFF << 16
clipped_mask = 1 << 1


def records(path):
    with open(path) as trace:
        for line in trace:
            fields = line.split()
            out = fields.index("out")
            valid = fields[out + 2]
            data = int(fields[out + 3], 16)
            yield [(lane, (data >> (48 * lane)) & ((1 << 48) - 1)) for lane in range(4) if valid[3 - lane] == "1"]


changed = 0
clipped = 0
other = 0
baseline_lines = list(records(sys.argv[1]))
new_lines = list(records(sys.argv[2]))
if len(baseline_lines) != len(new_lines) or not new_lines:
    sys.exit(f"{len(baseline_lines)} and {len(new_lines)} trace lines")
for old_records, new_records in zip(baseline_lines, new_lines):
    if [lane for lane, _ in old_records] != [lane for lane, _ in new_records]:
        other += 1
        continue
    for (_, old), (_, new) in zip(old_records, new_records):
        if (old ^ new) & ~(reflectivity_mask | clipped_mask):
            other += 1
        elif (old ^ new) & reflectivity_mask:
            changed += 1
        if new & clipped_mask and not old & clipped_mask:
            clipped += 1
print(changed, clipped, other)
