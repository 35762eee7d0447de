# scan flops replace plain ones before the grid: scan_replace crashes on this kit once the grid is built
scan_replace
