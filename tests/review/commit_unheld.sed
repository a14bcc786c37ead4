/task automatic hold_commit/,/endtask/s/if (!release_prepared(track))$/if (1'b1)/
