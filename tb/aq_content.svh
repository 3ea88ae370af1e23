// Luma pictures for the runs

class aq_content;
  typedef enum int {
    FLAT,
    WORKLOAD,
    ACROSS,
    DOWN,
    SPLIT,
    EDGES,
    SATURATION,
    CLASSES
  } kind_e;

  localparam real TWO_PI = 6.283185307179586;

  kind_e kind;
  int unsigned seed;
  int level;

  function new(kind_e kind, int unsigned seed = 1, int level = 0);
    this.kind = kind;
    this.seed = seed;
    this.level = level;
  endfunction

  static function int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = (a * 32'h9E37_79B1) ^ (b * 32'h85EB_CA77) ^ (c * 32'hC2B2_AE3D);
    h ^= h >> 15;
    h *= 32'h2C1B_3C6D;
    h ^= h >> 12;
    h *= 32'h297A_2D39;
    h ^= h >> 15;
    return h;
  endfunction

  static function int clip(int value);
    if (value < 0)
      return 0;
    if (value > 65535)
      return 65535;
    return value;
  endfunction

  function int noise(int n, int j, int amplitude);
    if (amplitude <= 0)
      return 0;
    return int'(mix(seed, n, j) % (2 * amplitude + 1)) - amplitude;
  endfunction

  // Sine wave along one of four orientations
  static function int wave(int n, int j, int period, int orientation, int amplitude);
    real position;
    case (orientation)
      0: position = j;
      1: position = n;
      2: position = n + j;
      default: position = j - n;
    endcase
    return int'(amplitude * $sin(TWO_PI * position / period));
  endfunction

  function int value(int n, int j);
    case (kind)
      FLAT: return level;
      ACROSS: return (n % 4) >= 2 ? level : 0;
      DOWN: return (j % 4) >= 2 ? level : 0;
      SPLIT: return ((j < 512 ? n : j) % 4) >= 2 ? level : 0;
      WORKLOAD: return workload(n, j);
      EDGES: return edges(n, j);
      SATURATION: return saturation(n, j);
      default: return classes(n, j);
    endcase
  endfunction

  // Film grain over flat areas, textures and edges, in tiles across the block grid
  function int workload(int n, int j);
    int unsigned h = mix(seed ^ 32'h5A5A_0F0F, (n + 6) / 16, (j + 10) / 24);
    int choice = h % 100;
    int periods [5] = '{5, 7, 9, 12, 16};
    int base = 9000 + 8 * j + 40 * n + int'(1500 * $sin(j / 97.0 + n / 41.0));
    if (choice < 18)
      return clip(base + noise(n, j, 10));
    if (choice < 48)
      return clip(base + noise(n, j, 60 + (h >> 8) % 600));
    if (choice < 80)
      return clip(base + wave(n, j, periods[(h >> 8) % 5], (h >> 12) % 4, 300 + (h >> 16) % 2500)
                  + noise(n, j, 40));
    if (choice < 92)
      return clip(base + wave(n, j, 4 + 2 * ((h >> 8) % 3), (h >> 12) % 4, 4000 + (h >> 16) % 8000)
                  + noise(n, j, 300));
    return clip(base + (((j + h % 24) % 24) < 12 ? 0 : 8000) + noise(n, j, 100));
  endfunction

  // Strong features on the replicated edges and the last row of each block row
  function int edges(int n, int j);
    int value = 20000 + noise(n, j, 150);
    if (j < 2)
      value = 60000;
    if (j >= 1022)
      value = (n % 2) ? 50000 : 2000;
    if (n == 0)
      value = 45000;
    if (n == 1)
      value = 5000;
    if ((j % 64) == (n % 64))
      value = 40000;
    if (n % 16 == 15)
      value = value / 2;
    if (n == 0 && j == 0)
      value = 65535;
    return value;
  endfunction

  // Full-swing checkerboards, stripes and steps at both scales, in both polarities
  function int saturation(int n, int j);
    int tile = mix(seed, (n + 8) / 16, (j + 8) / 16) % 10;
    int group = (j + 10) / 32;

    // Saddles have no horizontal or vertical second difference, so the diagonal products drive K to its clamp
    if (group % 8 == 3)
      return 32768 + 90 * (n - 21) * (j - 32 * group - 6);

    case (tile)
      0: return ((n + j) % 2) ? 65535 : 0;
      1: return ((n + j) % 2) ? 0 : 65535;
      2: return ((n / 2 + j / 2) % 2) ? 65535 : 0;
      3: return ((n / 2 + j / 2) % 2) ? 0 : 65535;
      4: return ((j % 4) >= 2) ? 65535 : 0;
      5: return ((n % 4) >= 2) ? 0 : 65535;
      6: return (mix(seed, n, j) & 1) ? 65535 : 0;
      7: return (j % 16 < 8) ? 65535 : 0;
      8: return ((n / 4 + j / 4) % 2) ? 65535 : 0;
      default: return (n % 16 < 8) ? 0 : 65535;
    endcase
  endfunction

  // One kind of content for each block column, rising in strength along the stripe
  function int classes(int n, int j);
    int column = j / 16;
    int step = column / 8;
    int base = 30000;
    case (column % 8)
      0: return clip(base + noise(n, j, 4));
      1: return clip(base + noise(n, j, 40 + 10 * step));
      2: return clip(base + noise(n, j, 300 + 150 * step));
      3: return clip(base + noise(n, j, 3000 + 1000 * step));
      4: return clip(base + wave(n, j, 8, step % 4, 300 + 100 * step));
      5: return clip(base + wave(n, j, 12, step % 4, 1200 + 300 * step) + noise(n, j, 50));
      6: return clip(base + wave(n, j, 6, step % 4, 6000 + 1500 * step) + noise(n, j, 200));
      default: return clip(32768 + wave(n, j, 5, step % 4, 32767));
    endcase
  endfunction
endclass
