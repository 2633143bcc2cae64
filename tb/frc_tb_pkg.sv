// Testbench file reading

`timescale 1ns/1ps

package frc_tb_pkg;

  // Read a hex file of one value a line
  // Lines starting with // are skipped, and @ lines set the address of the next value.
  function automatic int read_hex(input string path,
                                  ref logic [127:0] values [$],
                                  ref longint unsigned addresses [$]);
    int fd;
    string line;
    longint unsigned address;
    logic [127:0] value;
    int count;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end

    address = 0;
    count = 0;
    while ($fgets(line, fd) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) == "//") begin
        continue;
      end
      if (line.len() >= 1 && line.substr(0, 0) == "@") begin
        void'($sscanf(line.substr(1, line.len() - 1), "%h", address));
        continue;
      end
      if ($sscanf(line, "%h", value) == 1) begin
        values.push_back(value);
        addresses.push_back(address);
        address++;
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  // Check that a file can be opened
  function automatic bit file_exists(input string path);
    int fd;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

endpackage
