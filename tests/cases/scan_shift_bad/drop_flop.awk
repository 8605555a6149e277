BEGIN { FS = OFS = "\t" }
NR == 1 { print; next }
$1 == 3 && $2 == 200 { dropped = 1; next }
$1 == 3 && $2 > 200 { $2 = $2 - 1 }
{ print }
END { if (!dropped) exit 1 }
