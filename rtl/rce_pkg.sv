// Satinwood-RCE shared types

package rce_pkg;

  // Configuration bank
  typedef struct packed {
    logic [15:0] origin_x;
    logic [15:0] origin_y;
    logic [15:0] range_max;
    logic [15:0] k_hit;
    logic [15:0] lambda_short;
    logic [15:0] w_hit;
    logic [15:0] w_short;
    logic [15:0] w_max;
    logic [15:0] w_rand;
  } config_t;

  // Particle handed from pose input to beam setup
  typedef struct packed {
    logic [1:0]  ctx;
    logic        buffer;
    logic        bank;
    logic [9:0]  beams;
    logic [15:0] heading;
    logic [15:0] y;
    logic [15:0] x;
  } particle_t;

  // Bresenham parameters launched into a marcher
  typedef struct packed {
    logic [1:0]  ctx;
    logic        bank;
    logic        outside;
    logic        x_neg;
    logic        y_neg;
    logic        y_major;
    logic [8:0]  sx;
    logic [8:0]  sy;
    logic [12:0] n;
    logic [12:0] m;
    logic [15:0] z;
    logic [15:0] sec;
  } launch_t;

  // Marcher outcome handed to the scorer
  typedef struct packed {
    logic [1:0]  ctx;
    logic        bank;
    logic        hit;
    logic [12:0] k;
    logic [15:0] z;
    logic [15:0] sec;
  } result_t;

endpackage
