#!/usr/bin/env python3
# Buffer hold probe: reads the probe logs of build.sh and prints the moments that decide a drop
import sys, collections
def analyse(T):
    d = f"t{T}"; half = (T - 1) // 2
    out = {"decide": set(), "nowait": collections.defaultdict(set), "wait": set(), "lastv": set(), "drops": [], "bench": []}
    for run in ["nowait0", "nowait1", "nowait2", "waits"]:
        log = open(f"{d}/run_{run}.log").read()
        out["bench"].append("BENCH PASS" if "BENCH PASS" in log and "BENCH FAIL" not in log else "BENCH FAIL")
        plan = {}
        for line in open(f"{d}/tests/cases/{run}/plan.txt"):
            f = line.split()
            if f[0] == "model": continue
            c, s, L, u, W, _ = map(int, f); plan[(c, s)] = (L, u, W)
        pos = {}; sample_edge = {}; wins = []; frees = collections.defaultdict(list); lasts = {}
        for line in open(f"{d}/probe_{run}.log"):
            f = line.split(); k = f[0]; e = int(f[1])
            if k == "S":
                c = int(f[2]); sof = int(f[3])
                pos[c] = 0 if sof else (pos[c] + 1 if pos.get(c) is not None else None)
                if pos[c] is not None: sample_edge[(c, pos[c])] = e
            elif k == "W": wins.append((e, int(f[2]), int(f[3]), int(f[4], 2)))
            elif k == "F": frees[int(f[2])].append(e)
            elif k == "V":
                c, s, idx, last = map(int, f[2:6])
                if last and (c, s) not in lasts: lasts[(c, s)] = e
        prev = {}
        for e, c, s, freebits in wins:
            if (c, s) not in plan: continue
            L, u, W = plan[(c, s)]
            ew = sample_edge[(c, 2048 * s + 4 * W)]
            out["decide"].add(e - sample_edge[(c, 2048 * s + 4 * W + half)])
            out.setdefault("lead", set()).add(e - ew)   # window start (sample 4W) to the decision
            b0 = (freebits >> (2 * c)) & 1; b1 = (freebits >> (2 * c + 1)) & 1
            if not (b0 or b1):
                out["drops"].append((run, c, s)); continue
            b = 2 * c if b0 else 2 * c + 1
            fr = min(x for x in frees[b] if x > e)
            hold = fr - ew                      # window start (sample 4W registered) to free for a window start
            nominal = 24 * L + 16 * u          # 3L/2 + u symbols
            p = prev.get(c)
            if p is not None and p > fr - 16 * (L // 2) - 64 and fr - p - 8 * L < 200:
                out["wait"].add(fr - p - 8 * L)     # after the previous release, beyond L/2 symbols
            else:
                out["nowait"][u].add(hold - nominal)
            out["lastv"].add(lasts[(c, s)] - fr)
            prev[c] = fr
    return out
for T in [int(t) for t in sys.argv[1:]] or (13, 15, 17, 19, 21):
    o = analyse(T)
    print(f"T {T}: decision edge - edge of sample 4W+(T-1)/2: {sorted(o['decide'])}")
    print(f"   no wait: release (free for a window start) - window start, minus 16*(3L/2 + u) cycles, by u: "
          + ", ".join(f"u{u} {sorted(v)}" for u, v in sorted(o['nowait'].items())))
    rule = sorted({h - lead for v in o["nowait"].values() for h in v for lead in o["lead"]})
    print(f"   schedule rule: a window starting 16*(3L/2 + u) + {rule} cycles or more after the window start "
          f"of the carrier's burst two before finds its buffer free")
    print(f"   waiting: release - previous release - 16*L/2 cycles: {sorted(o['wait'])}")
    print(f"   first offer of sym_last - release: {sorted(o['lastv'])}; drops {o['drops']}; bench {set(o['bench'])}")
