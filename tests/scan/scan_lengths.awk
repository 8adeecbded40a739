# ============================================================================
# scan_lengths.awk      Shift cycles of each chain from chains.txt
# ============================================================================

# Times are counted in half periods of the shared 40 ns scan clock, with
# rising edges at even counts. A bit driven at count 0.5 is seen on the
# scan output at count 2n + 1.5 when the last flop takes it at 2n or
# 2n + 1, and the chain is then n cycles long. A lockup latch is
# transparent in the phase between its launch and capture edges, so it
# adds no edge. A falling-edge flop takes its data half a period after
# the flop before it, and a chain through a falling-edge domain is
# therefore shorter in cycles than in flops.

function next_edge(time, edge) {
    if (edge == "rise") return (time % 2 == 0) ? time + 2 : time + 1
    return (time % 2 == 1) ? time + 2 : time + 1
}

# Chain header
$1 == "chain" {
    declared[$2] = $5
    declared_lockups[$2] = $6
    next
}

/^#/ || NF == 0 {
    next
}

# Chain entries, in shift order
$3 == "flop" {
    chain = $1
    if (!(chain in capture)) {
        capture[chain] = ($6 == "rise") ? 2 : 1
    } else {
        capture[chain] = next_edge(capture[chain], $6)
    }
    flops[chain]++
}

$3 == "lockup" {
    lockups[$1]++
}

END {
    if (length(declared) == 0) {
        print "scan_lengths.awk: no chain header" > "/dev/stderr"
        exit 1
    }
    for (chain in declared) {
        if (flops[chain] != declared[chain]) {
            printf "scan_lengths.awk: chain %s lists %d flops, its header %d\n", chain, flops[chain], declared[chain] > "/dev/stderr"
            exit 1
        }
        if (lockups[chain] != declared_lockups[chain]) {
            printf "scan_lengths.awk: chain %s lists %d lockup latches, its header %d\n", chain, lockups[chain], declared_lockups[chain] > "/dev/stderr"
            exit 1
        }
        printf "+scan_flops_%s=%d\n", chain, flops[chain]
        printf "+scan_length_%s=%d\n", chain, int(capture[chain] / 2)
    }
}
