/^POWER CHECKS tile / {
    bound[FILENAME]++
}

/^POWER COUNT tile / {
    tile = $4
    split($0, parts, ": ")
    name = substr(parts[1], length("POWER COUNT tile " tile " ") + 1)
    key = tile SUBSEP name
    keys[key] = 1
    names[name] = 1
    count = split(parts[2], fields, ", ")
    for (n = 1; n <= count; n++) {
        split(fields[n], pair, " ")
        total[key, pair[1]] += pair[2]
        sum[name, pair[1]] += pair[2]
        seen[name, pair[1]] = 1
    }
}

# Every check of every tile must have seen both sides of its condition in
# some run, or it proved nothing there. TILES and CHECKS (checks a tile) are
# given on the command line.
END {
    failed = 0
    runs = ARGC - 1
    for (n = 1; n < ARGC; n++)
        if (bound[ARGV[n]] != TILES) {
            printf "%s: %d tiles bound, not %d\n", ARGV[n], bound[ARGV[n]], TILES
            failed = 1
        }
    if (runs == 0) {
        print "no run printed its power checks"
        failed = 1
    }

    checks = 0
    for (name in names)
        checks++
    if (checks != CHECKS) {
        printf "%d checks a tile, not %d\n", checks, CHECKS
        failed = 1
    }

    for (key in keys) {
        split(key, part, SUBSEP)
        if (total[key, "misses"] > 0) {
            printf "tile %s %s: %d misses\n", part[1], part[2], total[key, "misses"]
            failed = 1
        }
        if ((part[2], "writes") in seen) {
            sides = "writes idle"
        } else {
            sides = "loads resets idle"
        }
        count = split(sides, side, " ")
        for (n = 1; n <= count; n++)
            if (total[key, side[n]] == 0) {
                printf "tile %s %s: no %s cycle in any run\n", part[1], part[2], side[n]
                failed = 1
            }
    }

    printf "%-24s %10s %10s %10s %12s %7s\n", "check", "loads", "writes", "resets", "idle", "misses"
    for (name in names)
        printf "%-24s %10d %10d %10d %12d %7d\n", name, sum[name, "loads"], sum[name, "writes"],
            sum[name, "resets"], sum[name, "idle"], sum[name, "misses"] | "sort"
    close("sort")

    if (failed)
        print "POWER ASSERTIONS FAIL"
    else
        printf "POWER ASSERTIONS PASS: %d checks in each of %d tiles over %d runs\n", checks, TILES, runs
    exit failed
}
