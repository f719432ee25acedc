    // Trigger of mutant 95

    // Mutant 95 changes entry 8's packet bit only where this holds
    wire proof_trigger = queue_entry[8].control_clk_enable & !rst & !queue_entry[8].free
        & queue_entry[8].packet & (queue_entry[8].dispatched | queue_entry[8].cancelled
        | queue_entry[8].completed | !queue_entry[8].config_freed);

    always @* assert (!proof_trigger);
