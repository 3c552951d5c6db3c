/^  cell (DFFHQNx2_ASAP7_75t_R) {/,$d
