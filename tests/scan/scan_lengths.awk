# ============================================================================
# scan_lengths.awk      Flop count of each chain from chains.txt
# ============================================================================

# Chain header
$1 == "chain" {
    declared[$2] = $5
    declared_lockups[$2] = $6
    next
}

/^#/ || NF == 0 {
    next
}

# Chain entries
$3 == "flop" {
    flops[$1]++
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
    }
}
