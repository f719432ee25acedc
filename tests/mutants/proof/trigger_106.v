    // Trigger of mutant 106

    // Mutant 106 changes entry 10's flight bit only where this holds
    wire proof_trigger = queue_entry[10].control_clk_enable & !rst & !queue_entry[10].free
        & queue_entry[10].flight & !queue_entry[10].dispatched & !queue_entry[10].cancelled
        & !queue_entry[10].completed;

    always @* assert (!proof_trigger);
