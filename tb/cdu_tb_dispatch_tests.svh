  // ==========================================================================
  // Dealing under uneven spheres
  // ==========================================================================

  // Spheres of random_miss in random order and without a gap, so that cheap
  // spheres and long ones (misses, large radii) meet in every queue, while
  // res_ready drops now and then for up to RESULT_STALL_MAX cycles. The queues
  // fill and drain unevenly, and the stall check of the sphere port judges
  // every cycle against the queues' space.
  localparam int UNEVEN_SPHERES   = 4000;
  localparam int RESULT_STALL_MAX = 400;
  localparam int RESULT_FLOW_MIN  = 100;
  localparam int RESULT_FLOW_MAX  = 600;
  localparam int UNEVEN_LIMIT     = 60000;

  task automatic test_dispatch(input int seed_value);
    logic [31:0] random_state;
    bit          streaming;
    int          result_stalls;
    int          blocked;
    int          start;

    read_case("random_miss");
    u_west.start(50);
    u_east.set_delay(2);
    reset_start();
    set_pressure(0, 0, 100);
    load_tree();

    random_state = seed_state(seed_value, 6);
    u_scoreboard.mark();
    for (int i = 0; i < UNEVEN_SPHERES; i++) begin
      random_state = next_random(random_state);
      u_sphere_driver.push(sphere_words[random_state % sphere_count]);
    end

    // stream until every sphere is accepted, with result stalls throughout
    start         = cycle;
    streaming     = 1'b1;
    result_stalls = 0;
    blocked       = 0;
    fork
      begin
        @(negedge clk);
        while (!u_sphere_driver.idle() && cycle < start + UNEVEN_LIMIT) begin
          if (sph_valid === 1'b1 && sph_ready !== 1'b1) begin
            blocked++;
          end
          @(negedge clk);
        end
        streaming = 1'b0;
      end
      begin
        while (streaming) begin
          random_state = next_random(random_state);
          u_scoreboard.set_ready_percent(97);
          wait_cycles(RESULT_FLOW_MIN + random_state % (RESULT_FLOW_MAX - RESULT_FLOW_MIN + 1));
          random_state = next_random(random_state);
          u_scoreboard.set_ready_percent(0);
          wait_cycles(1 + random_state % RESULT_STALL_MAX);
          result_stalls++;
        end
      end
    join
    u_scoreboard.set_ready_percent(100);
    if (!u_sphere_driver.idle()) begin
      report_error($sformatf("%0d spheres still waiting at the sphere port after %0d cycles",
                             u_sphere_driver.queued(), UNEVEN_LIMIT));
      u_sphere_driver.drop_pending();
    end
    $display("cycle %0d: %0d spheres accepted in %0d cycles, %0d of them with sph_ready 0, %0d result stalls",
             cycle, UNEVEN_SPHERES, cycle - start, blocked, result_stalls);

    drain("uneven spheres");
    sweep("uneven spheres");
    check_event_counts();
    $display("results by cluster: %0d %0d %0d %0d", u_scoreboard.cluster_results[0], u_scoreboard.cluster_results[1],
             u_scoreboard.cluster_results[2], u_scoreboard.cluster_results[3]);

    // the check must have judged the stream
    if (dispatch_judged == 0) begin
      report_error("the dispatch stall check judged no cycle: no queue probe, or never two queues with space");
    end
    if (blocked == 0) begin
      report_error("sph_ready never fell: the queues did not fill up");
    end
    $display("dispatch stall check: %0d cycles judged, longest stall %0d cycles, queues then holding %0d %0d %0d %0d",
             dispatch_judged, dispatch_stall_longest, dispatch_stall_fill[0], dispatch_stall_fill[1],
             dispatch_stall_fill[2], dispatch_stall_fill[3]);
  endtask

