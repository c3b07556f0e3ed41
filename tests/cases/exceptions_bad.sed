# the scan enable's bound loses its start point
s/^    -from \[get_ports {scan_en}\] 10000\.0000$/    10000.0000/
