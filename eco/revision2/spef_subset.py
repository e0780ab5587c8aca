#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

    spef_subset.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database spells it. Names are
compared with every backslash removed, since the SPEF escapes '.' and
brackets and the database escapes brackets only. A listed net that the SPEF
does not have is counted, not an error: the revision 2 hold sessions list
every net without wires, and the new nets of the edit are not in the base's
SPEF. The file must have a name map and D_NET sections that each end with
*END; anything else fails.
"""

import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    dropped_ids = set()
    in_map = False
    seen_map = False
    nets = 0
    dropped = 0
    skipping = False
    in_net = False
    with open(source) as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = seen_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if plain(fields[1]) in wanted:
                        dropped_ids.add(fields[0])
                    out.write(line)
                    continue
                if fields:
                    in_map = False
                else:
                    out.write(line)
                    continue
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"spef_subset: D_NET without *END before: {line.strip()}")
                fields = line.split()
                if len(fields) < 3:
                    sys.exit(f"spef_subset: unparsed D_NET line: {line.strip()}")
                nets += 1
                in_net = True
                skipping = fields[1] in dropped_ids or plain(fields[1]) in wanted
                if skipping:
                    dropped += 1
                    continue
            elif line.startswith("*END"):
                if not in_net:
                    sys.exit("spef_subset: *END outside a D_NET")
                in_net = False
                if skipping:
                    skipping = False
                    continue
            if not skipping:
                out.write(line)
    if not seen_map or not nets:
        sys.exit(f"spef_subset: {source} has no name map or no D_NET section")
    if in_net:
        sys.exit(f"spef_subset: {source} ends inside a D_NET section")
    print(f"spef_subset: {dropped} of {nets} nets left out, "
          f"{len(wanted) - dropped} listed nets not in {source}")


if __name__ == "__main__":
    main()
