    // Proof view of the bank

    // Expose the state that the invariants read
    assign proof_state = {ms_entry, rd_entry, d_entry, requeue_hold, cancel_now, ms_pending, rd_valid, p1_valid, d_valid};
