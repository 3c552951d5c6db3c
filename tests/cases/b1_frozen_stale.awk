# a committed exception list that lost its last name
{ line[NR] = $0 }
END {
    for (i = 1; i <= NR; i++) {
        if (line[i] ~ /^  ".*",$/ && line[i + 1] == "]") continue
        print line[i]
    }
}
