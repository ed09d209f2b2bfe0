#!/usr/bin/env python3
"""Sample the memory of a process tree until its root ends.

Writes one CSV line per sample (seconds since start, total RSS of the tree in MiB, and the three
largest processes) and, when the root ends, a summary line with the duration, the tree's peak and
the peak of each command name. Used by make signoff to measure each whole sign-off run.
"""
import argparse
import os
import time

PAGE_MIB = os.sysconf("SC_PAGE_SIZE") / (1024 * 1024)


def read_tree():
    parent = {}
    rss = {}
    name = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        pid = int(entry)
        try:
            with open(f"/proc/{pid}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{pid}/statm") as handle:
                pages = int(handle.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        close = stat.rfind(")")
        name[pid] = stat[stat.find("(") + 1:close]
        parent[pid] = int(stat[close + 2:].split()[1])
        rss[pid] = int(pages * PAGE_MIB)
    return parent, rss, name


def descendants(root, parent):
    children = {}
    for pid, ppid in parent.items():
        children.setdefault(ppid, []).append(pid)
    found = []
    stack = [root]
    while stack:
        pid = stack.pop()
        found.append(pid)
        stack.extend(children.get(pid, []))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    start = time.time()
    peak_total = 0
    peak_total_at = 0.0
    peak_by_name = {}
    with open(args.output, "w") as out:
        out.write("seconds,total_mib,largest\n")
        while os.path.exists(f"/proc/{args.pid}"):
            parent, rss, name = read_tree()
            tree = [pid for pid in descendants(args.pid, parent) if pid in rss]
            total = sum(rss[pid] for pid in tree)
            elapsed = time.time() - start
            if total > peak_total:
                peak_total = total
                peak_total_at = elapsed
            for pid in tree:
                peak_by_name[name[pid]] = max(peak_by_name.get(name[pid], 0), rss[pid])
            largest = sorted(tree, key=lambda pid: -rss[pid])[:3]
            out.write(f"{elapsed:.0f},{total},"
                      + " ".join(f"{name[pid]}:{rss[pid]}" for pid in largest) + "\n")
            out.flush()
            time.sleep(args.interval)

        # summary
        names = sorted(peak_by_name.items(), key=lambda item: -item[1])[:6]
        out.write(f"# duration {time.time() - start:.0f} s, tree peak {peak_total} MiB"
                  f" at {peak_total_at:.0f} s, per command: "
                  + ", ".join(f"{command} {mib} MiB" for command, mib in names) + "\n")


if __name__ == "__main__":
    main()
