# the lowest rows left out, so the core starts one row higher
NR == FNR { if ($1 == "ROW" && (lowest == "" || $5 + 0 < lowest)) lowest = $5 + 0; next }
$1 == "ROW" && $5 + 0 == lowest { next }
{ print }
